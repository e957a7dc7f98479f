#!/usr/bin/env python3
"""Equalizer program generator: the ROM, its constants and the listing."""

import argparse
import itertools
import pathlib
import random
import sys

ENTRIES = 24
II_LIMIT = {1: 47, 2: 22, 3: 15}

# issue-to-write latencies, in cycles from the issue register
CMAC_LATENCY = 4
RECIP_LATENCY = 6
LOADER_LATENCY = 1

MODE_CODE = {"ab": 0, "a_conj_b": 1, "conj_ab": 2, "a_imm": 3, "sigma2": 4}
IMMEDIATE_CODE = {None: 0, "wa": 1, "wb": 2, "nv_mant": 3}
RECIP_KIND = {"rd": 0, "r0": 1, "r1": 2}

ROOT = pathlib.Path(__file__).resolve().parents[2]


class Term:
    def __init__(self, mode, a=None, b=None, immediate=None, negate=False):
        self.mode = mode
        self.a = a
        self.b = b
        self.immediate = immediate
        self.negate = negate

    def reads(self):
        return [value for value in (self.a, self.b) if value is not None]

    def text(self):
        sign = "-" if self.negate else "+"
        if self.mode == "sigma2":
            return f"{sign} sigma2"
        if self.mode == "a_imm":
            return f"{sign} {self.a} {self.immediate}"
        if self.mode == "ab":
            return f"{sign} {self.a} {self.b}"
        if self.mode == "a_conj_b":
            return f"{sign} {self.a} conj({self.b})"
        return f"{sign} conj({self.a} {self.b})"


class Chain:
    def __init__(self, value, terms, shift_base, shift_e=0, shift_nd=False,
                 shift_nt=None, shift_nv=False, e_update=False, shift_sd=0, normalize=False,
                 single_constant=False):
        self.value = value
        self.shift_sd = shift_sd
        self.normalize = normalize
        self.single_constant = single_constant
        self.latency = CMAC_LATENCY + (1 if normalize else 0)
        self.terms = terms
        self.shift_base = shift_base
        self.shift_e = shift_e
        self.shift_nd = shift_nd
        self.shift_nt = shift_nt
        self.shift_nv = shift_nv
        self.e_update = e_update

    def shift_needs(self):
        needs = []
        if self.shift_e:
            needs += ["H00", "H01", "H10", "H11"]
        if self.shift_nd:
            needs.append("rd")
        if self.shift_sd:
            needs.append("det")
        if self.shift_nt is not None:
            needs.append(f"r{self.shift_nt}")
        return needs

    def shift_text(self):
        if self.normalize:
            return "sd"
        text = str(self.shift_base)
        if self.shift_e:
            text += f" {'+' if self.shift_e > 0 else '-'} {abs(self.shift_e) if abs(self.shift_e) > 1 else ''}e"
        if self.shift_sd:
            text += f" {'+' if self.shift_sd > 0 else '-'} sd"
        if self.shift_nd:
            text += " - nd"
        if self.shift_nt is not None:
            text += f" - nt{self.shift_nt}"
        if self.shift_nv:
            text += " + NV_SHIFT"
        return text.replace("  ", " ")


def pair_program():
    chains = []
    for r in range(2):
        for t in range(2):
            chains.append(Chain(f"H{r}{t}", [Term("a_imm", f"Ha{r}{t}", immediate="wa"),
                                             Term("a_imm", f"Hb{r}{t}", immediate="wb")],
                                12, e_update=True))
    chains.append(Chain("G00", [Term("a_conj_b", "H00", "H00"), Term("a_conj_b", "H10", "H10"),
                                Term("sigma2")], 17, shift_e=-2))
    chains.append(Chain("G11", [Term("a_conj_b", "H01", "H01"), Term("a_conj_b", "H11", "H11"),
                                Term("sigma2")], 17, shift_e=-2, single_constant=True))
    chains.append(Chain("G01", [Term("a_conj_b", "H01", "H00"), Term("a_conj_b", "H11", "H10")],
                        17, shift_e=-2))
    chains.append(Chain("det", [Term("ab", "G00", "G11"), Term("a_conj_b", "G01", "G01", negate=True)], 0,
                        normalize=True))
    for r in range(2):
        chains.append(Chain(f"A0{r}", [Term("a_conj_b", "G11", f"H{r}0"),
                                       Term("a_conj_b", "G01", f"H{r}1", negate=True)], 15, shift_e=-1))
        chains.append(Chain(f"A1{r}", [Term("a_conj_b", "G00", f"H{r}1"),
                                       Term("conj_ab", "G01", f"H{r}0", negate=True)], 15, shift_e=-1))
    for t in range(2):
        for r in range(2):
            chains.append(Chain(f"W{t}{r}", [Term("ab", f"A{t}{r}", "rd")], 5, shift_sd=1, shift_nd=True))
    for c in range(2):
        for t in range(2):
            chains.append(Chain(f"x{c}{t}", [Term("ab", f"W{t}0", f"y{c}0"), Term("ab", f"W{t}1", f"y{c}1")],
                                14, shift_e=-1))
    chains.append(Chain("P0", [Term("a_imm", "G11", immediate="nv_mant")], 15))
    chains.append(Chain("P1", [Term("a_imm", "G00", immediate="nv_mant")], 15))
    for t in range(2):
        chains.append(Chain(f"D{t}", [Term("ab", "det", f"r{t}")], 19, shift_e=2, shift_sd=-1, shift_nt=t,
                            shift_nv=True))
    recips = [("rd", "det"), ("r0", "P0"), ("r1", "P1")]
    estimates = [f"H{side}{r}{t}" for side in "ab" for r in range(2) for t in range(2)]
    samples = [f"y{c}{r}" for c in range(2) for r in range(2)]
    demaps = [(c, t) for c in range(2) for t in range(2)]
    return chains, recips, estimates, samples, demaps


def estimate_entry(name):
    side, r, t = name[1], int(name[2]), int(name[3])
    return (4 if side == "b" else 0) + 2 * r + t


def sample_entry(name):
    return 2 * int(name[1]) + int(name[2])


class Schedule:
    pass


def schedule_program(num_cmac, ii, jitter, rng=None, sample_buffers=2, critical_first=False):
    chains, recips, estimates, samples, demaps = pair_program()
    assert sum(len(chain.terms) for chain in chains) == 42
    written = {}
    table = {}
    sched = Schedule()
    sched.num_cmac = num_cmac
    sched.ii = ii
    sched.chain_time = {}
    sched.chain_order = {}
    sched.chain_unit = {}
    sched.recip_time = {}
    sched.estimate_time = {}
    sched.sample_time = {}
    sched.demap_time = {}

    def free(resource, time):
        return (resource, time % ii) not in table

    def fit(unit, start, count, latency):
        # a cmac issues the accumulation in consecutive cycles and owns one result port
        for candidate in range(start, start + ii):
            if all(free(f"cmac{unit}", candidate + k) for k in range(count)) \
                    and free(f"write{unit}", candidate + count - 1 + latency):
                return candidate
        return None

    def take(resource, time):
        assert free(resource, time)
        table[(resource, time % ii)] = True

    # estimate loader first, in the order the interpolation consumes it
    order = ["Ha00", "Hb00", "Ha10", "Hb10", "Ha01", "Hb01", "Ha11", "Hb11"]
    time = 0
    for name in order:
        while not free("est", time):
            time += 1
        take("est", time)
        sched.estimate_time[name] = time
        written[name] = time + LOADER_LATENCY
        time += 1

    # samples are placed later, as late as their readers allow
    for name in samples:
        written[name] = None

    def ready(value):
        return written.get(value)

    # critical path to the demapper, earlier groups first
    consumers = {}
    for chain in chains:
        for value in [value for term in chain.terms for value in term.reads()] + chain.shift_needs():
            consumers.setdefault(value, []).append((chain.value, len(chain.terms) - 1 + chain.latency))
    for value, source in recips:
        consumers.setdefault(source, []).append((value, RECIP_LATENCY))
    height = {}
    for index, (c, t) in enumerate(demaps):
        for value in (f"x{c}{t}", f"D{t}"):
            height[value] = max(height.get(value, 0), len(demaps) - index)

    def height_of(value):
        if value not in height:
            height[value] = max((latency + height_of(consumer) for consumer, latency in consumers.get(value, [])),
                                default=0)
        return height[value]

    def chain_start(chain, time):
        """A term order that lets the chain start at time, or None."""
        for permutation in itertools.permutations(range(len(chain.terms))):
            last = len(permutation) - 1
            needs = [(value, position) for position, index in enumerate(permutation)
                     for value in chain.terms[index].reads() if value not in samples]
            needs += [(value, last) for value in chain.shift_needs()]
            if all(written.get(value) is not None and written[value] <= time + position for value, position in needs):
                return permutation
        return None

    pending = sorted(chains, key=lambda chain: -height_of(chain.value) - jitter.get(chain.value, 0))
    pending_recips = sorted(recips, key=lambda item: -height_of(item[0]))

    # the path to the first demapper read is placed first, each step as early as it fits
    if critical_first:
        first_values = {"x00", "D0"}
        grown = True
        while grown:
            grown = False
            for chain in chains:
                if chain.value in first_values:
                    for value in [v for term in chain.terms for v in term.reads()] + chain.shift_needs():
                        if value not in first_values and value not in samples and value not in estimates:
                            first_values.add(value)
                            grown = True
            for value, source in recips:
                if value in first_values and source not in first_values:
                    first_values.add(source)
                    grown = True
        critical = [chain for chain in pending if chain.value in first_values]
        critical_recips = [item for item in pending_recips if item[0] in first_values]
        while critical or critical_recips:
            placed = False
            for chain in critical:
                needs = [value for term in chain.terms for value in term.reads() if value not in samples]
                if any(written.get(value) is None for value in needs + chain.shift_needs()):
                    continue
                time = 0
                while chain_start(chain, time) is None:
                    time += 1
                    if time > 4 * ii:
                        return None
                permutation = chain_start(chain, time)
                options = [(fit(unit, time, len(permutation), chain.latency), unit) for unit in range(num_cmac)]
                options = [option for option in options if option[0] is not None]
                if not options:
                    return None
                start, unit = min(options)
                permutation = chain_start(chain, start) or permutation
                for k in range(len(permutation)):
                    take(f"cmac{unit}", start + k)
                sched.chain_time[chain.value] = start
                sched.chain_unit[chain.value] = unit
                sched.chain_order[chain.value] = permutation
                take(f"write{unit}", start + len(permutation) - 1 + chain.latency)
                written[chain.value] = start + len(permutation) - 1 + chain.latency
                critical.remove(chain)
                pending.remove(chain)
                placed = True
                break
            for value, source in critical_recips:
                if written.get(source) is None:
                    continue
                time = written[source]
                while not free("recip", time):
                    time += 1
                take("recip", time)
                sched.recip_time[value] = time
                written[value] = time + RECIP_LATENCY
                critical_recips.remove((value, source))
                pending_recips.remove((value, source))
                placed = True
                break
            if not placed:
                return None

    time = 0
    while pending or pending_recips:
        if time > 8 * ii + 100:
            return None
        units = list(range(num_cmac))
        if rng is not None:
            rng.shuffle(units)
        for unit in units:
            for chain in pending:
                permutation = chain_start(chain, time)
                if permutation is None or fit(unit, time, len(permutation), chain.latency) != time:
                    continue
                if rng is not None and rng.random() < 0.15:
                    continue
                for k in range(len(permutation)):
                    take(f"cmac{unit}", time + k)
                sched.chain_time[chain.value] = time
                sched.chain_unit[chain.value] = unit
                sched.chain_order[chain.value] = permutation
                take(f"write{unit}", time + len(permutation) - 1 + chain.latency)
                written[chain.value] = time + len(permutation) - 1 + chain.latency
                pending.remove(chain)
                break
        for value, source in pending_recips:
            if written.get(source) is not None and written[source] <= time and free("recip", time):
                take("recip", time)
                sched.recip_time[value] = time
                written[value] = time + RECIP_LATENCY
                pending_recips.remove((value, source))
                break
        time += 1

    # demapper reads in output order, within one initiation interval
    time = max(max(written[f"x{c}{t}"], written[f"D{t}"]) for c, t in [demaps[0]])
    first_ready = time
    for c, t in demaps:
        time = max(time, written[f"x{c}{t}"], written[f"D{t}"])
        while not free("demap", time):
            time += 1
            if time > first_ready + 2 * ii:
                return None
        take("demap", time)
        sched.demap_time[(c, t)] = time
        time += 1
    first = sched.demap_time[demaps[0]]
    if sched.demap_time[demaps[-1]] - first >= ii:
        return None

    # samples as late as possible before their first reader
    readers = {name: [] for name in samples}
    for chain in chains:
        for position, index in enumerate(sched.chain_order[chain.value]):
            for value in chain.terms[index].reads():
                if value in readers:
                    readers[value].append(sched.chain_time[chain.value] + position)
    # a sample buffer is held from its fetch, up to one II before the start, to its last write
    deadline = (sample_buffers - 1) * ii - 1
    for name in sorted(samples, key=lambda item: -min(readers[item])):
        time = min(min(readers[name]) - LOADER_LATENCY, deadline)
        while not free("grid", time):
            time -= 1
        if time < 0:
            return None
        take("grid", time)
        sched.sample_time[name] = time
        written[name] = time + LOADER_LATENCY

    sched.written = written
    sched.chains = chains
    sched.recips = recips
    sched.estimates = estimates
    sched.samples = samples
    sched.demaps = demaps
    return sched


def op_list(sched):
    """Every issued operation as (time, unit, description dict)."""
    ops = []
    for chain in sched.chains:
        for position, index in enumerate(sched.chain_order[chain.value]):
            term = chain.terms[index]
            ops.append({"time": sched.chain_time[chain.value] + position,
                        "unit": f"cmac{sched.chain_unit[chain.value]}",
                        "kind": "cmac", "chain": chain, "term": term,
                        "start": position == 0, "last": position == len(chain.terms) - 1,
                        "reads": term.reads()})
    for value, source in sched.recips:
        ops.append({"time": sched.recip_time[value], "unit": "recip", "kind": "recip",
                    "value": value, "reads": [source]})
    for name in sched.estimates:
        ops.append({"time": sched.estimate_time[name], "unit": "est", "kind": "est",
                    "value": name, "reads": []})
    for name in sched.samples:
        ops.append({"time": sched.sample_time[name], "unit": "grid", "kind": "grid",
                    "value": name, "reads": []})
    for (c, t), time in sched.demap_time.items():
        ops.append({"time": time, "unit": "demap", "kind": "demap", "subcarrier": c,
                    "layer": t, "reads": [f"x{c}{t}", f"D{t}"]})
    return ops


def allocate(sched):
    ops = op_list(sched)
    length = max(op["time"] for op in ops) + 1
    slots = -(-length // sched.ii)
    rows = slots * sched.ii
    last_read = {}
    for op in ops:
        for value in op["reads"]:
            last_read[value] = max(last_read.get(value, -1), op["time"])
    occupied = [[False] * rows for _ in range(ENTRIES)]
    entry = {}
    arcs = []
    for value, write in sched.written.items():
        for slot in range(slots):
            arcs.append((value, slot, write + slot * sched.ii, last_read[value] + slot * sched.ii))
    arcs.sort(key=lambda arc: (-(arc[3] - arc[2]), arc[2]))
    for value, slot, begin, end in arcs:
        cycles = [time % rows for time in range(begin, end + 1)]
        for index in range(ENTRIES):
            if not any(occupied[index][cycle] for cycle in cycles):
                for cycle in cycles:
                    occupied[index][cycle] = True
                entry[(value, slot)] = index
                break
        else:
            return None
    sched.length = length
    sched.slots = slots
    sched.rows = rows
    sched.entry = entry
    sched.last_read = last_read
    sched.ops = ops
    sched.sample_buffers = -(-(max(sched.sample_time.values()) + 1) // sched.ii) + 1
    sched.peak = max(sum(occupied[index][cycle] for index in range(ENTRIES)) for cycle in range(rows))
    sched.used = sum(any(row) for row in occupied)
    return sched


def build(num_cmac, tries=200):
    """Earliest first LLR, then smallest II, then shortest pair, over perturbed priorities."""
    lower = -(-42 // num_cmac)
    names = [chain.value for chain in pair_program()[0]]
    best = None
    for ii in range(lower, II_LIMIT[num_cmac] + 1):
        rng = random.Random(ii)
        for attempt in range(tries):
            jitter = {} if attempt == 0 else {name: rng.randrange(4) for name in names}
            for sample_buffers in (2, 3):
                sched = schedule_program(num_cmac, ii, jitter, None if attempt == 0 else rng, sample_buffers,
                                         critical_first=attempt % 2 == 1)
                if sched is not None:
                    sched = allocate(sched)
                if sched is not None:
                    break
            if sched is None:
                continue
            key = (min(sched.demap_time.values()), ii, sched.sample_buffers, sched.length, sched.used)
            if best is None or key < best[0]:
                best = (key, sched)
    if best is None:
        raise SystemExit(f"no schedule for NUM_CMAC = {num_cmac} within II {II_LIMIT[num_cmac]}")
    return best[1]


def row_entries(sched):
    """ROM rows: for each row and unit, the op instance with its slot."""
    rows = [dict() for _ in range(sched.rows)]
    for op in sched.ops:
        for slot in range(sched.slots):
            row = (slot * sched.ii + op["time"]) % sched.rows
            assert op["unit"] not in rows[row], (op["unit"], row)
            rows[row][op["unit"]] = (op, slot)
    return rows


def simulate(sched, pairs=40, seed=1):
    """Cycle model of the overlapped program: every read must see its own pair's value."""
    rng = random.Random(seed)
    rows = row_entries(sched)
    storage = [None] * ENTRIES
    pending = []
    active = [None] * sched.slots
    age = [0] * sched.slots
    row = 0
    started = 0
    finished = 0
    cycle = 0
    while finished < pairs:
        slot, offset = divmod(row, sched.ii)
        if offset == 0 and active[slot] is None and started < pairs and rng.random() < 0.8:
            active[slot] = started
            age[slot] = 0
            started += 1
        writes_now = [item for item in pending if item[0] == cycle]
        pending = [item for item in pending if item[0] != cycle]
        targets = [item[1] for item in writes_now]
        assert len(targets) == len(set(targets)), "two writes to one entry"
        view = list(storage)
        for _, index, tag in writes_now:
            view[index] = tag
        for unit, (op, op_slot) in rows[row].items():
            pair = active[op_slot]
            if pair is None:
                continue
            for value in op["reads"]:
                index = sched.entry[(value, op_slot)]
                assert view[index] == (value, pair), (cycle, unit, value, pair, view[index])
            if op["kind"] == "cmac" and op["last"]:
                value, latency = op["chain"].value, op["chain"].latency
            elif op["kind"] == "recip":
                value, latency = op["value"], RECIP_LATENCY
            elif op["kind"] in ("est", "grid"):
                value, latency = op["value"], LOADER_LATENCY
            else:
                continue
            pending.append((cycle + latency, sched.entry[(value, op_slot)], (value, pair)))
        storage = view
        for index in range(sched.slots):
            if active[index] is not None:
                age[index] += 1
                if age[index] == sched.length:
                    active[index] = None
                    finished += 1
        if any(item is not None for item in active) or row % sched.ii != 0:
            row = (row + 1) % sched.rows
        cycle += 1
    return cycle


def field(value, width):
    return f"{width}'d{value}"


def signed_field(value, width):
    return f"{width}'sd{value}" if value >= 0 else f"-{width}'sd{-value}"


def pattern(fields):
    return "'{" + ", ".join(f"{name}: {value}" for name, value in fields) + ", default: '0}"


def rom_case(sched, indent, units_name):
    rows = row_entries(sched)
    lines = []
    pad = " " * indent
    entry = sched.entry
    for row, units in enumerate(rows):
        if not units:
            continue
        lines.append(f"{pad}{field(row, 7)}: begin")
        for unit in sorted(units):
            op, slot = units[unit]
            fields = [("valid", "1'b1"), ("slot", field(slot, 2))]
            if op["kind"] == "cmac":
                chain, term = op["chain"], op["term"]
                target = f"{units_name}[{int(unit[4:])}]"
                reads = term.reads()
                fields += [("mode", field(MODE_CODE[term.mode], 3)), ("negate", f"1'b{int(term.negate)}"),
                           ("start", f"1'b{int(op['start'])}"), ("last", f"1'b{int(op['last'])}"),
                           ("immediate", field(IMMEDIATE_CODE[term.immediate], 2))]
                if len(reads) > 0:
                    fields.append(("read_a", field(entry[(reads[0], slot)], 5)))
                if len(reads) > 1:
                    fields.append(("read_b", field(entry[(reads[1], slot)], 5)))
                if op["last"]:
                    fields += [("dest", field(entry[(chain.value, slot)], 5)),
                               ("shift_base", signed_field(chain.shift_base, 7)),
                               ("shift_e", signed_field(chain.shift_e, 3)),
                               ("shift_nd", f"1'b{int(chain.shift_nd)}"),
                               ("shift_nt", f"1'b{int(chain.shift_nt is not None)}"),
                               ("nt_layer", f"1'b{int(chain.shift_nt or 0)}"),
                               ("shift_nv", f"1'b{int(chain.shift_nv)}"),
                               ("shift_sd", signed_field(chain.shift_sd, 2)),
                               ("normalize", f"1'b{int(chain.normalize)}"),
                               ("single_constant", f"1'b{int(chain.single_constant)}"),
                               ("e_update", f"1'b{int(chain.e_update)}")]
            elif op["kind"] == "recip":
                target = "recip_op"
                fields += [("kind", field(RECIP_KIND[op["value"]], 2)),
                           ("read", field(entry[(op["reads"][0], slot)], 5)),
                           ("dest", field(entry[(op["value"], slot)], 5))]
            elif op["kind"] == "est":
                target = "estimate_op"
                last = op["time"] == max(sched.estimate_time.values())
                fields += [("entry", field(estimate_entry(op["value"]), 3)),
                           ("dest", field(entry[(op["value"], slot)], 5)), ("last", f"1'b{int(last)}")]
            elif op["kind"] == "grid":
                target = "sample_op"
                last = op["time"] == max(sched.sample_time.values())
                fields += [("entry", field(sample_entry(op["value"]), 2)),
                           ("dest", field(entry[(op["value"], slot)], 5)), ("last", f"1'b{int(last)}")]
            else:
                target = "demap_op"
                fields += [("subcarrier", f"1'b{op['subcarrier']}"), ("layer", f"1'b{op['layer']}"),
                           ("read_x", field(entry[(op["reads"][0], slot)], 5)),
                           ("read_d", field(entry[(op["reads"][1], slot)], 5))]
            lines.append(f"{pad}  {target} = {pattern(fields)};")
        lines.append(f"{pad}end")
    return lines


UNIT_NAMES = {"cmac0": "CMAC 0", "cmac1": "CMAC 1", "cmac2": "CMAC 2", "recip": "reciprocal",
              "est": "estimate loader", "grid": "grid loader", "demap": "demapper"}

HEADER = "// generated by rtl/gen/eq_program.py, do not edit"


def write_package(schedules, path):
    lines = [HEADER, "package slrx_eq_program_pkg;", ""]
    for name, attribute in [("program_ii", "ii"), ("program_slots", "slots"),
                            ("program_rows", "rows"), ("program_length", "length"),
                            ("program_sample_buffers", "sample_buffers")]:
        lines.append(f"  function automatic int {name}(int num_cmac);")
        lines.append("    case (num_cmac)")
        for num_cmac in (1, 3):
            lines.append(f"      {num_cmac}: return {getattr(schedules[num_cmac], attribute)};")
        lines.append(f"      default: return {getattr(schedules[2], attribute)};")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("endpackage")
    path.write_text("\n".join(lines) + "\n")


def write_rom(schedules, path):
    lines = [HEADER, "module slrx_eq_program", "  import slrx_eq_pkg::*;",
             "#(", "  parameter int NUM_CMAC = 2", ") (",
             "  input logic [6:0] row,",
             "  output cmac_op_t cmac_op [NUM_CMAC],",
             "  output recip_op_t recip_op,",
             "  output estimate_op_t estimate_op,",
             "  output sample_op_t sample_op,",
             "  output demap_op_t demap_op",
             ");", ""]
    for index, num_cmac in enumerate((1, 2, 3)):
        keyword = "if" if index == 0 else "end else if"
        lines.append(f"  {keyword} (NUM_CMAC == {num_cmac}) begin : g_cmac{num_cmac}")
        lines.append("    always_comb begin")
        lines.append(f"      for (int unit = 0; unit < {num_cmac}; unit++) begin")
        lines.append("        cmac_op[unit] = '0;")
        lines.append("      end")
        lines.append("      recip_op = '0;")
        lines.append("      estimate_op = '0;")
        lines.append("      sample_op = '0;")
        lines.append("      demap_op = '0;")
        lines.append("      case (row)")
        lines += rom_case(schedules[num_cmac], 8, "cmac_op")
        lines.append("        default: begin")
        lines.append("        end")
        lines.append("      endcase")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_doc(schedules, path):
    out = []
    out.append(".. generated by rtl/gen/eq_program.py, do not edit")
    out.append("")
    out.append("Equalizer program listing")
    out.append("=========================")
    out.append("")
    out.append("The sequencer runs the program of one subcarrier pair as a modulo schedule.")
    out.append("The ROM (``slrx_eq_program``) holds SLOTS x II rows. A pair starts at the first")
    out.append("row of a free slot when its estimates and samples are in the loader buffers")
    out.append("and the LLR port has space, and every row issues the operations of the")
    out.append("pairs in flight, each in its own slot. A pair that is not ready at a slot")
    out.append("boundary waits for the next one. While no pair is in flight the row counter")
    out.append("holds at a boundary, so the first pair of a job starts at once.")
    out.append("")
    out.append("The schedule is chosen by a list scheduler over the dependency graph of the")
    out.append("42 CMAC operations, 3 reciprocals, 12 loader writes and 4 demapper reads,")
    out.append("with a modulo reservation table for the units. An accumulation occupies")
    out.append("consecutive cycles of one CMAC, because each CMAC has one accumulator. The")
    out.append("narrowing shift of an accumulation is needed with its last operation, so")
    out.append("only that operation waits for the pair exponent e or a reciprocal shift.")
    out.append("Samples are written as late as their first reader allows, within the")
    out.append("number of sample buffers given below. Values are then packed into the 24")
    out.append("register file entries as arcs on a circle of SLOTS x II cycles. An entry is")
    out.append("held from the cycle of its write to its last read, because a write in the")
    out.append("cycle of a read would be bypassed to that read. The generator checks the")
    out.append("result with a cycle model of overlapped pairs that start at random slots.")
    out.append("")
    out.append("Times are cycles of the issue register after the pair's first row. A CMAC")
    out.append(f"result is written {CMAC_LATENCY} cycles after the issue of the last")
    out.append(f"operation of its accumulation, a reciprocal {RECIP_LATENCY} cycles after")
    out.append(f"its issue and a loader entry {LOADER_LATENCY} cycle after its issue. The")
    out.append("determinant takes one cycle more, because its shift sd is found from the")
    out.append("accumulator before it is narrowed, so no other result of that CMAC is")
    out.append("placed in the cycle of its write.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - NUM_CMAC")
    out.append("     - II (cycles)")
    out.append("     - pair length (cycles)")
    out.append("     - slots")
    out.append("     - ROM rows")
    out.append("     - entries in use")
    out.append("     - first demapper read (cycle)")
    out.append("     - sample buffers")
    for num_cmac in (1, 2, 3):
        sched = schedules[num_cmac]
        out.append(f"   * - {num_cmac}")
        out.append(f"     - {sched.ii}")
        out.append(f"     - {sched.length}")
        out.append(f"     - {sched.slots}")
        out.append(f"     - {sched.rows}")
        out.append(f"     - {sched.used} of {ENTRIES}")
        out.append(f"     - {min(sched.demap_time.values())}")
        out.append(f"     - {sched.sample_buffers}")
    out.append("")
    for num_cmac in (1, 2, 3):
        sched = schedules[num_cmac]
        title = f"NUM_CMAC = {num_cmac}"
        out.append(title)
        out.append("-" * len(title))
        out.append("")
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("")
        out.append("   * - time")
        out.append("     - unit")
        out.append("     - operation")
        out.append("     - shift")
        out.append("     - result")
        out.append("     - entries by slot")
        for op in sorted(sched.ops, key=lambda item: (item["time"], item["unit"])):
            slots = range(sched.slots)
            if op["kind"] == "cmac":
                chain = op["chain"]
                text = ("start " if op["start"] else "") + op["term"].text()
                shift = chain.shift_text() if op["last"] else ""
                result = chain.value if op["last"] else ""
                names = op["reads"] + ([chain.value] if op["last"] else [])
            elif op["kind"] == "recip":
                text = f"recip({op['reads'][0]})"
                shift = ""
                result = op["value"]
                names = op["reads"] + [op["value"]]
            elif op["kind"] in ("est", "grid"):
                text = "estimate word" if op["kind"] == "est" else "grid sample"
                shift = ""
                result = op["value"]
                names = [op["value"]]
            else:
                text = f"demap subcarrier {op['subcarrier']}, layer {op['layer']}"
                shift = ""
                result = ""
                names = op["reads"]
            unit = UNIT_NAMES.get(op["unit"], op["unit"])
            entries = "; ".join(
                f"{name} " + "/".join(str(sched.entry[(name, slot)]) for slot in slots) for name in names)
            out.append(f"   * - {op['time']}")
            out.append(f"     - {unit}")
            out.append(f"     - {text}")
            out.append(f"     - {shift}")
            out.append(f"     - {result}")
            out.append(f"     - {entries}")
        out.append("")
    path.write_text("\n".join(line.rstrip() for line in out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="equalizer program generator")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--doc", default=str(ROOT / "doc" / "program.rst"))
    parser.add_argument("--summary", action="store_true", help="print the figures only")
    arguments = parser.parse_args()

    schedules = {}
    for num_cmac in (1, 2, 3):
        sched = build(num_cmac)
        cycles = simulate(sched)
        schedules[num_cmac] = sched
        print(f"NUM_CMAC {num_cmac}: II {sched.ii}, length {sched.length}, slots {sched.slots}, "
              f"entries {sched.used}, first demap {min(sched.demap_time.values())}, "
              f"sample buffers {sched.sample_buffers}, "
              f"check {cycles} cycles")
    if arguments.summary:
        return 0
    rtl = pathlib.Path(arguments.rtl)
    write_package(schedules, rtl / "slrx_eq_program_pkg.sv")
    write_rom(schedules, rtl / "slrx_eq_program.sv")
    write_doc(schedules, pathlib.Path(arguments.doc))
    return 0


if __name__ == "__main__":
    sys.exit(main())
