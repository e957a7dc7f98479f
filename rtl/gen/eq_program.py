#!/usr/bin/env python3
"""Equalizer program generator: the ROM, its constants and the listing."""

import argparse
import functools
import itertools
import pathlib
import random
import sys

ENTRIES = 24
MAX_SLOTS = 4
II_LIMIT = {1: 47, 2: 22, 3: 15}

# issue-to-write latencies, in cycles from the issue register
CMAC_LATENCY = 4
RECIP_LATENCY = 6
LOADER_LATENCY = 1

# search effort for one initiation interval and deadline
NODE_LIMIT = 100000
SOLUTION_LIMIT = 50

# row of the duo program at which the second pair joins, the earliest at which its estimate and
# samples are fetched without contention
DUO_JOIN = 5

# list scheduling trials for one deadline of the duo program
DUO_TRIALS = 5000

# a reservation circle longer than any pair, for the program of a pair that runs alone
SOLO_CIRCLE = 256

MODE_CODE = {"ab": 0, "a_conj_b": 1, "conj_ab": 2, "a_imm": 3, "sigma2": 4}
SHIFT_SOURCE = {"fixed": 0, "gram": 1, "adjugate": 2, "equalize": 3, "weight": 4, "sinr0": 5, "sinr1": 6}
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
    def __init__(self, value, terms, shift_base, source="fixed", shift_e=0, shift_nd=False,
                 shift_nt=None, shift_nv=False, e_update=False, shift_sd=0, normalize=False,
                 single_constant=False, suffix=""):
        self.suffix = suffix
        self.value = value
        self.source = source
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
        return [name + self.suffix for name in needs]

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
                                Term("sigma2")], 17, "gram", shift_e=-2))
    chains.append(Chain("G11", [Term("a_conj_b", "H01", "H01"), Term("a_conj_b", "H11", "H11"),
                                Term("sigma2")], 17, "gram", shift_e=-2, single_constant=True))
    chains.append(Chain("G01", [Term("a_conj_b", "H01", "H00"), Term("a_conj_b", "H11", "H10")],
                        17, "gram", shift_e=-2))
    chains.append(Chain("det", [Term("ab", "G00", "G11"), Term("a_conj_b", "G01", "G01", negate=True)], 0,
                        normalize=True))
    for r in range(2):
        chains.append(Chain(f"A0{r}", [Term("a_conj_b", "G11", f"H{r}0"),
                                       Term("a_conj_b", "G01", f"H{r}1", negate=True)], 15, "adjugate",
                                 shift_e=-1))
        chains.append(Chain(f"A1{r}", [Term("a_conj_b", "G00", f"H{r}1"),
                                       Term("conj_ab", "G01", f"H{r}0", negate=True)], 15, "adjugate",
                                 shift_e=-1))
    for t in range(2):
        for r in range(2):
            chains.append(Chain(f"W{t}{r}", [Term("ab", f"A{t}{r}", "rd")], 5, "weight", shift_sd=1,
                                shift_nd=True))
    for c in range(2):
        for t in range(2):
            chains.append(Chain(f"x{c}{t}", [Term("ab", f"W{t}0", f"y{c}0"), Term("ab", f"W{t}1", f"y{c}1")],
                                14, "equalize", shift_e=-1))
    chains.append(Chain("P0", [Term("a_imm", "G11", immediate="nv_mant")], 15))
    chains.append(Chain("P1", [Term("a_imm", "G00", immediate="nv_mant")], 15))
    for t in range(2):
        chains.append(Chain(f"D{t}", [Term("ab", "det", f"r{t}")], 19, f"sinr{t}", shift_e=2, shift_sd=-1,
                            shift_nt=t, shift_nv=True))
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


@functools.lru_cache(maxsize=None)
def packs(runs, singles, doubles, triples):
    """Whether accumulations of one, two and three operations fit into free runs of CMAC cycles."""
    if singles == 0 and doubles == 0 and triples == 0:
        return True
    if not runs:
        return False
    length, rest = runs[0], runs[1:]
    for c in range(min(triples, length // 3), -1, -1):
        for b in range(min(doubles, (length - 3 * c) // 2), -1, -1):
            a = min(singles, length - 3 * c - 2 * b)
            if packs(rest, singles - a, doubles - b, triples - c):
                return True
    return False


def free_runs(mask, ii):
    """Lengths of the runs of free cycles of one CMAC around the reservation circle."""
    if mask == (1 << ii) - 1:
        return []
    if mask == 0:
        return [ii]
    start = next(k for k in range(ii) if mask >> k & 1)
    runs = []
    length = 0
    for step in range(1, ii + 1):
        if mask >> ((start + step) % ii) & 1:
            if length:
                runs.append(length)
            length = 0
        else:
            length += 1
    return runs


class Search:
    """Depth-first search for start times that meet a deadline for the first two groups.

    Every value has a window of write times, the earliest from its inputs and the latest
    from its readers and the deadline. The value with the narrowest window is placed next,
    in each cycle and on each unit of that window in turn, and the windows are found again
    after every placement. A placement is dropped when a window closes or when the free
    CMAC cycles can no longer hold the accumulations still to be placed.
    """

    def __init__(self, num_cmac, ii, deadline, node_limit=NODE_LIMIT, program=None):
        chains, recips, estimates, samples, demaps = program or pair_program()
        self.chains, self.recips, self.estimates, self.samples, self.demaps = (chains, recips, estimates,
                                                                               samples, demaps)
        self.num_cmac = num_cmac
        self.ii = ii
        self.node_limit = node_limit
        self.nodes = 0
        self.chain_of = {chain.value: chain for chain in chains}
        self.recip_of = dict(recips)
        self.items = [chain.value for chain in chains] + [value for value, _ in recips]
        self.options = {}
        needs = {}
        for chain in chains:
            options = []
            for order in itertools.permutations(range(len(chain.terms))):
                last = len(order) - 1
                reads = [(value, position) for position, index in enumerate(order)
                         for value in chain.terms[index].reads() if value not in samples]
                reads += [(value, last) for value in chain.shift_needs()]
                options.append((order, reads))
            self.options[chain.value] = options
            needs[chain.value] = {value for _, reads in options for value, _ in reads}
        for value, source in recips:
            needs[value] = {source}
        self.readers = {}
        for name in self.items:
            for value in needs[name]:
                self.readers.setdefault(value, []).append(name)
        self.last_position = {}
        for name, options in self.options.items():
            for _, reads in options:
                for value, position in reads:
                    key = (name, value)
                    self.last_position[key] = max(self.last_position.get(key, 0), position)
        self.load_order = ["Ha00", "Hb00", "Ha10", "Hb10", "Ha01", "Hb01", "Ha11", "Hb11"]
        if program:
            self.loaded = {name: time + LOADER_LATENCY for time, name in program.estimate_times}
            self.deadline = program.deadlines(deadline)
        else:
            self.loaded = {name: time + LOADER_LATENCY for time, name in enumerate(self.load_order)}
            # subcarrier 0 by the deadline, and the whole pair within one II of its first group
            self.deadline = {"x00": deadline - 1, "D0": deadline - 1, "x01": deadline, "D1": deadline,
                             "x10": deadline + ii - 3, "x11": deadline + ii - 2}
        self.span = {}
        for name in self.items:
            if name in self.chain_of:
                self.span[name] = len(self.chain_of[name].terms) - 1 + self.chain_of[name].latency
            else:
                self.span[name] = RECIP_LATENCY
        order = []
        seen = set(self.loaded)
        pending = list(self.items)
        while pending:
            name = next(name for name in pending if needs[name] <= seen)
            order.append(name)
            seen.add(name)
            pending.remove(name)
        self.topological = order

    def windows(self):
        early = dict(self.loaded)
        for name in self.topological:
            if name in self.placed:
                early[name] = self.placed[name][-1]
            elif name in self.recip_of:
                early[name] = early[self.recip_of[name]] + RECIP_LATENCY
            else:
                start = min(max([0] + [early[value] - position for value, position in reads])
                            for _, reads in self.options[name])
                early[name] = start + self.span[name]
        late = {}
        for name in reversed(self.topological):
            if name in self.placed:
                late[name] = self.placed[name][-1]
                continue
            limit = self.deadline.get(name, 1 << 20)
            for reader in self.readers.get(name, []):
                if reader in self.placed:
                    place = self.placed[reader]
                    if reader in self.recip_of:
                        limit = min(limit, place[0])
                    else:
                        for value, position in place[2]:
                            if value == name:
                                limit = min(limit, place[0] + position)
                elif reader in self.recip_of:
                    limit = min(limit, late[reader] - RECIP_LATENCY)
                else:
                    limit = min(limit, late[reader] - self.span[reader] + self.last_position[(reader, name)])
            late[name] = limit
        return early, late

    def consistent(self, early, late):
        if any(early[name] > late[name] for name in self.items):
            return False
        for name, place in self.placed.items():
            if name in self.recip_of:
                if early[self.recip_of[name]] > place[0]:
                    return False
            elif any(early[value] > place[0] + position for value, position in place[2]):
                return False
        counts = [0, 0, 0, 0]
        for name, chain in self.chain_of.items():
            if name not in self.placed:
                counts[len(chain.terms)] += 1
        runs = []
        for unit in range(self.num_cmac):
            runs += free_runs(self.issue[unit], self.ii)
        return packs(tuple(sorted(runs, reverse=True)), counts[1], counts[2], counts[3])

    def run(self):
        self.issue = [0] * self.num_cmac
        self.write = [0] * self.num_cmac
        self.recip_busy = 0
        self.placed = {}
        self.issue_after, self.write_after, self.recip_after = [], [], []
        yield from self.step()

    def step(self):
        self.nodes += 1
        if self.nodes > self.node_limit:
            return
        early, late = self.windows()
        if not self.consistent(early, late):
            return
        pending = [name for name in self.items if name not in self.placed]
        if not pending:
            if hasattr(self, "issue_after"):
                self.issue_after.append(list(self.issue))
                self.write_after.append(list(self.write))
                self.recip_after.append(self.recip_busy)
            yield dict(self.placed)
            return
        name = min(pending, key=lambda item: (late[item] - early[item], early[item]))
        first = early[name] - self.span[name]
        last = late[name] - self.span[name]
        ii = self.ii
        if name in self.recip_of:
            for time in range(first, last + 1):
                bit = 1 << (time % ii)
                if self.recip_busy & bit:
                    continue
                self.recip_busy |= bit
                self.placed[name] = (time, time + RECIP_LATENCY)
                yield from self.step()
                del self.placed[name]
                self.recip_busy &= ~bit
                if self.nodes > self.node_limit:
                    return
            return
        chain = self.chain_of[name]
        count = len(chain.terms)
        for time in range(first, last + 1):
            issue = 0
            for k in range(count):
                issue |= 1 << ((time + k) % ii)
            write = 1 << ((time + count - 1 + chain.latency) % ii)
            tried = set()
            for order, reads in self.options[name]:
                key = tuple(sorted(reads))
                if key in tried or any(early[value] > time + position for value, position in reads):
                    continue
                tried.add(key)
                empty_tried = False
                for unit in range(self.num_cmac):
                    if self.issue[unit] & issue or self.write[unit] & write:
                        continue
                    # units that are still empty are alike
                    if self.issue[unit] == 0:
                        if empty_tried:
                            continue
                        empty_tried = True
                    self.issue[unit] |= issue
                    self.write[unit] |= write
                    self.placed[name] = (time, unit, reads, order, time + count - 1 + chain.latency)
                    yield from self.step()
                    del self.placed[name]
                    self.issue[unit] &= ~issue
                    self.write[unit] &= ~write
                    if self.nodes > self.node_limit:
                        return


def finish(search, placed, sample_buffers):
    """The schedule of a complete placement, with its demapper reads and samples, or None."""
    ii = search.ii
    sched = Schedule()
    sched.num_cmac = search.num_cmac
    sched.ii = ii
    sched.chain_time, sched.chain_order, sched.chain_unit = {}, {}, {}
    sched.recip_time, sched.sample_time, sched.demap_time = {}, {}, {}
    sched.estimate_time = {name: time for time, name in enumerate(search.load_order)}
    written = dict(search.loaded)
    for name, place in placed.items():
        written[name] = place[-1]
        if name in search.recip_of:
            sched.recip_time[name] = place[0]
        else:
            sched.chain_time[name] = place[0]
            sched.chain_unit[name] = place[1]
            sched.chain_order[name] = place[3]

    # demapper reads in output order, within one initiation interval
    busy = set()
    time = 0
    for c, t in search.demaps:
        time = max(time, written[f"x{c}{t}"], written[f"D{t}"])
        while time % ii in busy:
            time += 1
        busy.add(time % ii)
        sched.demap_time[(c, t)] = time
        time += 1
    if sched.demap_time[search.demaps[-1]] - sched.demap_time[search.demaps[0]] >= ii:
        return None

    # samples as late as their first reader allows, and released one II before the
    # buffer is needed again
    readers = {name: [] for name in search.samples}
    for chain in search.chains:
        for position, index in enumerate(sched.chain_order[chain.value]):
            for value in chain.terms[index].reads():
                if value in readers:
                    readers[value].append(sched.chain_time[chain.value] + position)
    deadline = (sample_buffers - 1) * ii - 1
    busy = set()
    for name in sorted(search.samples, key=lambda item: -min(readers[item])):
        time = min(min(readers[name]) - LOADER_LATENCY, deadline)
        while time % ii in busy:
            time -= 1
        if time < 0:
            return None
        busy.add(time % ii)
        sched.sample_time[name] = time
        written[name] = time + LOADER_LATENCY

    sched.written = written
    sched.chains, sched.recips, sched.estimates = search.chains, search.recips, search.estimates
    sched.samples, sched.demaps = search.samples, search.demaps
    return sched


def schedule_program(num_cmac, ii, deadline, node_limit=NODE_LIMIT):
    """The first schedule of the search that also fits the register file, or None."""
    search = Search(num_cmac, ii, deadline, node_limit)
    for count, placed in enumerate(search.run()):
        if count >= SOLUTION_LIMIT:
            break
        for sample_buffers in (2, 3):
            sched = finish(search, placed, sample_buffers)
            if sched is not None:
                sched = allocate(sched)
            if sched is not None:
                sched.deadline = deadline
                sched.nodes = search.nodes
                return sched
    return None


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


def first_group_bound(num_cmac):
    """The deadline that the dependences alone allow, without unit conflicts."""
    search = Search(num_cmac, 1 << 10, 0)
    search.placed = {}
    early, _ = search.windows()
    return max(early["x00"] + 1, early["D0"] + 1, early["x01"], early["D1"])


def build(num_cmac):
    """Earliest second group of subcarrier 0, then the smallest II."""
    lower = -(-42 // num_cmac)
    bound = first_group_bound(num_cmac)
    for deadline in range(bound, bound + 2 * II_LIMIT[num_cmac]):
        for ii in range(lower, II_LIMIT[num_cmac] + 1):
            sched = schedule_program(num_cmac, ii, deadline)
            if sched is not None:
                sched.bound = bound
                sched.solo = solo_program(num_cmac, sched)
                sched.duo = duo_program(num_cmac, sched, DUO_JOIN)
                return sched
    raise SystemExit(f"no schedule for NUM_CMAC = {num_cmac} within II {II_LIMIT[num_cmac]}")


def unit_times(ops):
    """Cycles of every unit and write port that a list of operations takes."""
    uses = {}
    for op in ops:
        uses.setdefault(op["unit"], []).append(op["time"])
        if op["kind"] == "cmac" and op["last"]:
            uses.setdefault("write" + op["unit"][4:], []).append(op["time"] + op["chain"].latency)
    return uses


def place_solo(solo, sched):
    """The delay after which a pair may start in the modulo program beside the solo pair, and
    the solo pair's entries, which must be free before any modulo pair that starts that late
    writes them."""
    solo_uses = unit_times(solo.ops)
    modulo_uses = unit_times(sched.ops)
    delay = 1
    for unit, times in solo_uses.items():
        if unit in modulo_uses:
            delay = max(delay, max(times) - min(modulo_uses[unit]) + 1)
    first_write = {}
    for (value, _), index in sched.entry.items():
        first_write[index] = min(first_write.get(index, 1 << 20), sched.written[value])
    last_read = {}
    for op in solo.ops:
        for value in op["reads"]:
            last_read[value] = max(last_read.get(value, -1), op["time"])
    arcs = sorted(((value, write, last_read[value]) for value, write in solo.written.items()),
                  key=lambda arc: (-(arc[2] - arc[1]), arc[1]))
    while delay < 4 * solo.length:
        taken = [[] for _ in range(ENTRIES)]
        entry = {}
        for value, begin, end in arcs:
            for index in range(ENTRIES):
                if end < delay + first_write.get(index, 1 << 20) \
                        and all(end < other[0] or begin > other[1] for other in taken[index]):
                    taken[index].append((begin, end))
                    entry[value] = index
                    break
            else:
                break
        if len(entry) == len(arcs):
            solo.delay = delay
            solo.entry = entry
            solo.last_read = last_read
            return True
        delay += 1
    return False


def solo_program(num_cmac, sched):
    """A program for a pair that starts while no other pair is in flight, or None when it would
    not reach the first groups sooner than the modulo program."""
    if sched.slots >= MAX_SLOTS:
        return None
    for deadline in range(sched.bound, sched.deadline):
        search = Search(num_cmac, SOLO_CIRCLE, deadline)
        for count, placed in enumerate(search.run()):
            if count >= SOLUTION_LIMIT:
                break
            solo = finish(search, placed, 2)
            if solo is None:
                continue
            solo.ops = op_list(solo)
            solo.length = max(op["time"] for op in solo.ops) + 1
            solo.deadline = deadline
            solo.slot = sched.slots
            if place_solo(solo, sched):
                return solo
    return None


# values of one pair that the layer 0 groups need
LAYER0_VALUES = ["H00", "H01", "H10", "H11", "G00", "G11", "G01", "det", "A00", "A01", "W00", "W01",
                 "x00", "x10", "P0", "D0"]


def renamed(chain, suffix):
    terms = [Term(term.mode, term.a and term.a + suffix, term.b and term.b + suffix, term.immediate,
                  term.negate) for term in chain.terms]
    copy = Chain(chain.value + suffix, terms, chain.shift_base, chain.source, chain.shift_e, chain.shift_nd,
                 chain.shift_nt, chain.shift_nv, chain.e_update, chain.shift_sd, chain.normalize,
                 chain.single_constant, suffix)
    return copy


class DuoProgram:
    """The layer 0 operations of a job's first two pairs, the second joining at a fixed row, with the
    estimate words written two a cycle on the estimate port and the grid port."""

    def __init__(self, join, pairs=(0, 1)):
        chains, recips, estimates, samples, _ = pair_program()
        self.join = join
        self.pairs = pairs
        self.chains, self.recips, self.estimates, self.samples, self.demaps = [], [], [], [], []
        self.estimate_times = []
        self.estimate_port = {}
        self.pair_of = {}
        for pair in pairs:
            suffix = f"_{pair}"
            start = join if pair else 0
            for chain in chains:
                if chain.value in LAYER0_VALUES:
                    self.chains.append(renamed(chain, suffix))
            for value, source in recips:
                if value in ("rd", "r0"):
                    self.recips.append((value + suffix, source + suffix))
            for name in estimates:
                self.estimates.append(name + suffix)
            for step, (r, t) in enumerate([(0, 0), (1, 0), (0, 1), (1, 1)]):
                for port, side in enumerate("ab"):
                    name = f"H{side}{r}{t}{suffix}"
                    self.estimate_times.append((start + step, name))
                    self.estimate_port[name] = port
            self.samples += [name + suffix for name in samples]
            self.demaps += [(pair, 0, 0), (pair, 1, 0)]
            for name in [chain.value for chain in chains] + [value for value, _ in recips] + estimates + samples:
                self.pair_of[name + suffix] = pair

    def __iter__(self):
        return iter((self.chains, self.recips, self.estimates, self.samples, self.demaps))

    def deadlines(self, deadline):
        # the four layer 0 groups leave one a cycle, the second pair's subcarrier 1 last
        limits = {"x00_0": deadline - 3, "D0_0": deadline - 3, "x10_0": deadline - 2,
                  "x00_1": deadline - 1, "D0_1": deadline - 1, "x10_1": deadline}
        return {name: limit for name, limit in limits.items() if int(name[-1]) in self.pairs}


def duo_search(num_cmac, join, deadline, trials):
    """Placements of both pairs by list scheduling. In each cycle every free unit takes the ready
    operation with the earliest latest start. Over the trials the priorities get a random offset of
    up to two cycles, the units are tried in random order, and an operation with slack is held back
    at random, so that a unit can wait for a more urgent one."""
    program = DuoProgram(join)
    search = Search(num_cmac, SOLO_CIRCLE, deadline, program=program)
    search.placed = {}
    _, late = search.windows()
    latest = {name: late[name] - search.span[name] for name in search.items}
    rng = random.Random(1)
    for _ in range(trials):
        offset = {name: rng.random() * rng.choice([0, 1, 2]) for name in search.items}
        hold = rng.random() * 0.6
        slack = rng.choice([1, 2, 3, 4])
        written = dict(search.loaded)
        placed = {}
        issue_busy = [set() for _ in range(num_cmac)]
        write_busy = [set() for _ in range(num_cmac)]
        recip_busy = set()
        time = 0
        while len(placed) < len(search.items) and time < SOLO_CIRCLE:
            pending = sorted((name for name in search.items if name not in placed),
                             key=lambda name: latest[name] + offset[name])
            for name in pending:
                if latest[name] - time >= slack and rng.random() < hold:
                    continue
                if name in search.recip_of:
                    if time not in recip_busy and written.get(search.recip_of[name], 1 << 20) <= time:
                        recip_busy.add(time)
                        placed[name] = (time, time + RECIP_LATENCY)
                        written[name] = time + RECIP_LATENCY
                    continue
                chain = search.chain_of[name]
                length = len(chain.terms)
                write = time + length - 1 + chain.latency
                units = list(range(num_cmac))
                rng.shuffle(units)
                for order, reads in search.options[name]:
                    if any(written.get(value, 1 << 20) > time + position for value, position in reads):
                        continue
                    unit = next((unit for unit in units
                                 if not any(time + k in issue_busy[unit] for k in range(length))
                                 and write not in write_busy[unit]), None)
                    if unit is None:
                        break
                    issue_busy[unit].update(time + k for k in range(length))
                    write_busy[unit].add(write)
                    placed[name] = (time, unit, reads, order, write)
                    written[name] = write
                    break
            time += 1
        if len(placed) == len(search.items) \
                and all(written[name] <= limit for name, limit in search.deadline.items()):
            yield placed


def finish_duo(search, placed, program):
    """The duo schedule of a complete placement, with its demapper reads and samples, or None."""
    sched = Schedule()
    sched.num_cmac = search.num_cmac
    sched.ii = SOLO_CIRCLE
    sched.program = program
    sched.chain_time, sched.chain_order, sched.chain_unit = {}, {}, {}
    sched.recip_time, sched.sample_time, sched.demap_time = {}, {}, {}
    sched.estimate_time = {name: time for time, name in program.estimate_times}
    written = dict(search.loaded)
    for name, place in placed.items():
        written[name] = place[-1]
        if name in search.recip_of:
            sched.recip_time[name] = place[0]
        else:
            sched.chain_time[name] = place[0]
            sched.chain_unit[name] = place[1]
            sched.chain_order[name] = place[3]

    # demapper reads in output order
    time = 0
    for pair, c, t in program.demaps:
        suffix = f"_{pair}"
        time = max(time, written[f"x{c}{t}{suffix}"], written[f"D{t}{suffix}"])
        sched.demap_time[(pair, c, t)] = time
        time += 1

    # samples as late as their first reader allows, on the grid port beside the second estimate words
    readers = {name: [] for name in program.samples}
    for chain in program.chains:
        for position, index in enumerate(sched.chain_order[chain.value]):
            for value in chain.terms[index].reads():
                if value in readers:
                    readers[value].append(sched.chain_time[chain.value] + position)
    busy = {time for time, name in program.estimate_times if program.estimate_port[name] == 1}
    for name in sorted(program.samples, key=lambda item: -min(readers[item])):
        time = min(readers[name]) - LOADER_LATENCY
        while time in busy:
            time -= 1
        if time < (program.join if program.pair_of[name] else 0):
            return None
        busy.add(time)
        sched.sample_time[name] = time
        written[name] = time + LOADER_LATENCY

    sched.written = written
    sched.chains, sched.recips, sched.estimates = program.chains, program.recips, program.estimates
    sched.samples, sched.demaps = program.samples, program.demaps
    return sched


def duo_ops(sched):
    program = sched.program
    ops = []
    for chain in sched.chains:
        for position, index in enumerate(sched.chain_order[chain.value]):
            term = chain.terms[index]
            ops.append({"time": sched.chain_time[chain.value] + position,
                        "unit": f"cmac{sched.chain_unit[chain.value]}",
                        "kind": "cmac", "chain": chain, "term": term,
                        "start": position == 0, "last": position == len(chain.terms) - 1,
                        "reads": term.reads(), "pair": program.pair_of[chain.value]})
    for value, source in sched.recips:
        ops.append({"time": sched.recip_time[value], "unit": "recip", "kind": "recip",
                    "value": value, "reads": [source], "pair": program.pair_of[value]})
    for name in sched.estimates:
        pair = program.pair_of[name]
        last = sched.estimate_time[name] == max(time for other, time in sched.estimate_time.items()
                                                if program.pair_of[other] == pair)
        ops.append({"time": sched.estimate_time[name], "unit": "grid" if program.estimate_port[name] else "est",
                    "kind": "est", "value": name, "reads": [], "pair": pair, "release": last})
    for name in sched.samples:
        pair = program.pair_of[name]
        last = sched.sample_time[name] == max(time for other, time in sched.sample_time.items()
                                              if program.pair_of[other] == pair)
        ops.append({"time": sched.sample_time[name], "unit": "grid", "kind": "grid",
                    "value": name, "reads": [], "pair": pair, "release": last})
    for (pair, c, t), time in sched.demap_time.items():
        ops.append({"time": time, "unit": "demap", "kind": "demap", "subcarrier": c,
                    "layer": t, "reads": [f"x{c}{t}_{pair}", f"D{t}_{pair}"], "pair": pair})
    return ops


def duo_program(num_cmac, sched, join):
    """The program of a one-layer job's first two pairs, or None when it would not reach the second
    pair's groups by the deadline that the solo program gives the first pair's."""
    if not sched.solo:
        return None
    program = DuoProgram(join)
    for deadline in range(sched.solo.demap_time[(0, 1)] - 4, sched.solo.demap_time[(1, 1)] + 3):
        search = Search(num_cmac, SOLO_CIRCLE, deadline, program=program)
        for placed in duo_search(num_cmac, join, deadline, DUO_TRIALS):
            duo = finish_duo(search, placed, program)
            if duo is None:
                continue
            duo.ops = duo_ops(duo)
            duo.length = max(op["time"] for op in duo.ops) + 1
            duo.deadline = deadline
            duo.join = join
            duo.slot = sched.slots
            if place_solo(duo, sched):
                return duo
    return None


def row_entries(sched):
    """ROM rows: for each row and unit, the op instance with its slot."""
    rows = [dict() for _ in range(sched.rows)]
    for op in sched.ops:
        for slot in range(sched.slots):
            row = (slot * sched.ii + op["time"]) % sched.rows
            assert op["unit"] not in rows[row], (op["unit"], row)
            rows[row][op["unit"]] = (op, slot)
    return rows


def simulate(sched, pairs=40, seed=1, duo_share=0.0):
    """Cycle model of overlapped pairs that start at random: every read must see its own pair's
    value, no unit or write port is taken twice in a cycle, and groups leave in pair order. A
    pair that starts with nothing in flight runs the solo program when there is one, or with the
    given share the duo program, which the next pair joins at its row when it is ready then."""
    rng = random.Random(seed)
    rows = row_entries(sched)
    programs = {"solo": sched.solo, "duo": sched.duo if duo_share else None}
    program_rows = {}
    for mode, program in programs.items():
        if program:
            program_rows[mode] = [dict() for _ in range(program.length)]
            for op in program.ops:
                program_rows[mode][op["time"]][op["unit"]] = op
    solo = None
    solo_second = None
    storage = [None] * ENTRIES
    pending = []
    active = [None] * sched.slots
    age = [0] * sched.slots
    solo_pair = None
    solo_age = 0
    row = 0
    started = 0
    finished = 0
    cycle = 0
    groups = []
    while finished < pairs:
        slot, offset = divmod(row, sched.ii)
        idle = solo_pair is None and all(item is None for item in active)
        want = started < pairs and rng.random() < 0.8
        if sched.solo and idle and want:
            mode = "duo" if programs["duo"] and rng.random() < duo_share else "solo"
            solo = programs[mode]
            solo_rows = program_rows[mode]
            solo_pair = started
            solo_second = None
            solo_age = 0
            started += 1
        elif solo_pair is not None and mode == "duo" and solo_age == solo.join and want:
            solo_second = started
            started += 1
        elif offset == 0 and active[slot] is None and want and (solo_pair is None or solo_age >= solo.delay):
            active[slot] = started
            age[slot] = 0
            started += 1
        issued = [(unit, op, active[op_slot], lambda value, op_slot=op_slot: sched.entry[(value, op_slot)])
                  for unit, (op, op_slot) in rows[row].items() if active[op_slot] is not None]
        if solo_pair is not None:
            for unit, op in solo_rows[solo_age].items():
                pair = solo_second if op.get("pair") == 1 else solo_pair
                if pair is not None:
                    issued.append((unit, op, pair, lambda value, solo=solo: solo.entry[value]))
        units = [unit for unit, _, _, _ in issued]
        assert len(units) == len(set(units)), ("unit taken twice", cycle, units)
        writes_now = [item for item in pending if item[0] == cycle]
        pending = [item for item in pending if item[0] != cycle]
        targets = [item[1] for item in writes_now]
        ports = [item[3] for item in writes_now]
        assert len(targets) == len(set(targets)), "two writes to one entry"
        assert len(ports) == len(set(ports)), "two writes on one port"
        view = list(storage)
        for _, index, tag, _ in writes_now:
            view[index] = tag
        for unit, op, pair, entry_of in issued:
            for value in op["reads"]:
                assert view[entry_of(value)] == (value, pair), (cycle, unit, value, pair, view[entry_of(value)])
            if op["kind"] == "demap":
                groups.append((pair, op["subcarrier"], op["layer"]))
                continue
            if op["kind"] == "cmac" and op["last"]:
                value, latency = op["chain"].value, op["chain"].latency
            elif op["kind"] == "recip":
                value, latency = op["value"], RECIP_LATENCY
            elif op["kind"] in ("est", "grid"):
                value, latency = op["value"], LOADER_LATENCY
            else:
                continue
            pending.append((cycle + latency, entry_of(value), (value, pair), unit))
        storage = view
        for index in range(sched.slots):
            if active[index] is not None:
                age[index] += 1
                if age[index] == sched.length:
                    active[index] = None
                    finished += 1
        if solo_pair is not None:
            solo_age += 1
            if solo_age == solo.length:
                solo_pair = None
                finished += 1 if solo_second is None else 2
        if any(item is not None for item in active) or row % sched.ii != 0:
            row = (row + 1) % sched.rows
        cycle += 1
    assert groups == sorted(groups), "groups out of order"
    return cycle


def field(value, width):
    return f"{width}'d{value}"


def signed_field(value, width):
    return f"{width}'sd{value}" if value >= 0 else f"-{width}'sd{-value}"


def pattern(fields):
    return "'{" + ", ".join(f"{name}: {value}" for name, value in fields) + ", default: '0}"


def rom_case(sched, rows, entry_of, indent, prefix):
    lines = []
    pad = " " * indent
    for row, units in enumerate(rows):
        if not units:
            continue
        lines.append(f"{pad}{field(row, 7)}: begin")
        for unit in sorted(units):
            op, slot = units[unit]

            def entry(key):
                return entry_of(key[0], key[1])

            fields = [("valid", "1'b1"), ("slot", field(slot, 3))]
            if op["kind"] == "cmac":
                chain, term = op["chain"], op["term"]
                target = f"{prefix}cmac_op[{int(unit[4:])}]"
                reads = term.reads()
                fields += [("mode", field(MODE_CODE[term.mode], 3)), ("negate", f"1'b{int(term.negate)}"),
                           ("start", f"1'b{int(op['start'])}"), ("last", f"1'b{int(op['last'])}"),
                           ("immediate", field(IMMEDIATE_CODE[term.immediate], 2))]
                if len(reads) > 0:
                    fields.append(("read_a", field(entry((reads[0], slot)), 5)))
                if len(reads) > 1:
                    fields.append(("read_b", field(entry((reads[1], slot)), 5)))
                if op["last"]:
                    fixed = chain.shift_base if chain.source == "fixed" else 0
                    fields += [("dest", field(entry((chain.value, slot)), 5)),
                               ("shift_source", field(SHIFT_SOURCE[chain.source], 3)),
                               ("shift_fixed", signed_field(fixed, 7)),
                               ("normalize", f"1'b{int(chain.normalize)}"),
                               ("single_constant", f"1'b{int(chain.single_constant)}"),
                               ("e_update", f"1'b{int(chain.e_update)}")]
            elif op["kind"] == "recip":
                target = f"{prefix}recip_op"
                fields += [("kind", field(RECIP_KIND[op["value"].split("_")[0]], 2)),
                           ("read", field(entry((op["reads"][0], slot)), 5)),
                           ("dest", field(entry((op["value"], slot)), 5))]
            elif op["kind"] == "est":
                target = f"{prefix}second_estimate_op" if op["unit"] == "grid" else f"{prefix}estimate_op"
                last = op.get("release", op["time"] == max(sched.estimate_time.values()))
                fields += [("entry", field(estimate_entry(op["value"]), 3)),
                           ("dest", field(entry((op["value"], slot)), 5)), ("last", f"1'b{int(last)}")]
            elif op["kind"] == "grid":
                target = f"{prefix}sample_op"
                last = op.get("release", op["time"] == max(sched.sample_time.values()))
                fields += [("entry", field(sample_entry(op["value"]), 2)),
                           ("dest", field(entry((op["value"], slot)), 5)), ("last", f"1'b{int(last)}")]
            else:
                target = f"{prefix}demap_op"
                fields += [("subcarrier", f"1'b{op['subcarrier']}"), ("layer", f"1'b{op['layer']}"),
                           ("read_x", field(entry((op["reads"][0], slot)), 5)),
                           ("read_d", field(entry((op["reads"][1], slot)), 5))]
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
                            ("program_sample_buffers", "sample_buffers"), ("program_solo_length", "length"),
                            ("program_solo_delay", "delay"), ("program_duo_length", "length"),
                            ("program_duo_delay", "delay"), ("program_duo_join", "join")]:

        def value(sched):
            if name.startswith("program_solo"):
                return getattr(sched.solo, attribute) if sched.solo else 0
            if name.startswith("program_duo"):
                return getattr(sched.duo, attribute) if sched.duo else 0
            return getattr(sched, attribute)

        lines.append(f"  function automatic int {name}(int num_cmac);")
        lines.append("    case (num_cmac)")
        for num_cmac in (1, 3):
            lines.append(f"      {num_cmac}: return {value(schedules[num_cmac])};")
        lines.append(f"      default: return {value(schedules[2])};")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("endpackage")
    path.write_text("\n".join(lines) + "\n")


def write_rom(schedules, path):
    lines = [HEADER, "module slrx_eq_program", "  import slrx_eq_pkg::*;",
             "#(", "  parameter int NUM_CMAC = 2", ") (",
             "  input logic [6:0] row,",
             "  // verilator lint_off UNUSEDSIGNAL",
             "  input logic [6:0] solo_row,",
             "  input logic duo,",
             "  // verilator lint_on UNUSEDSIGNAL",
             "  output cmac_op_t cmac_op [NUM_CMAC],",
             "  output recip_op_t recip_op,",
             "  output estimate_op_t estimate_op,",
             "  output sample_op_t sample_op,",
             "  output demap_op_t demap_op,",
             "  output cmac_op_t solo_cmac_op [NUM_CMAC],",
             "  output recip_op_t solo_recip_op,",
             "  output estimate_op_t solo_estimate_op,",
             "  output sample_op_t solo_sample_op,",
             "  output demap_op_t solo_demap_op,",
             "  output estimate_op_t solo_second_estimate_op",
             ");", ""]
    for index, num_cmac in enumerate((1, 2, 3)):
        keyword = "if" if index == 0 else "end else if"
        lines.append(f"  {keyword} (NUM_CMAC == {num_cmac}) begin : g_cmac{num_cmac}")
        sched = schedules[num_cmac]
        programs = [("", "row", row_entries(sched), lambda value, slot, sched=sched: sched.entry[(value, slot)])]
        if sched.solo:
            solo_rows = [dict() for _ in range(sched.solo.length)]
            for op in sched.solo.ops:
                solo_rows[op["time"]][op["unit"]] = (op, sched.solo.slot)
            programs.append(("solo_", "solo_row", solo_rows,
                             lambda value, slot, solo=sched.solo: solo.entry[value]))
        for prefix, index, rows, entry_of in programs:
            names = ["recip_op", "estimate_op", "sample_op", "demap_op"] + (["second_estimate_op"] if prefix else [])
            lines.append("    always_comb begin")
            lines.append(f"      for (int unit = 0; unit < {num_cmac}; unit++) begin")
            lines.append(f"        {prefix}cmac_op[unit] = '0;")
            lines.append("      end")
            for name in names:
                lines.append(f"      {prefix}{name} = '0;")
            if prefix and sched.duo:
                duo_rows = [dict() for _ in range(sched.duo.length)]
                for op in sched.duo.ops:
                    duo_rows[op["time"]][op["unit"]] = (op, sched.duo.slot + op["pair"])
                lines.append("      if (duo) begin")
                lines.append(f"        case ({index})")
                lines += rom_case(sched.duo, duo_rows, lambda value, slot, duo=sched.duo: duo.entry[value], 10,
                                  prefix)
                lines.append("          default: begin")
                lines.append("          end")
                lines.append("        endcase")
                lines.append("      end else begin")
                lines.append(f"        case ({index})")
                lines += rom_case(sched.solo, rows, entry_of, 10, prefix)
                lines.append("          default: begin")
                lines.append("          end")
                lines.append("        endcase")
                lines.append("      end")
            else:
                lines.append(f"      case ({index})")
                lines += rom_case(sched.solo if prefix else sched, rows, entry_of, 8, prefix)
                lines.append("        default: begin")
                lines.append("        end")
                lines.append("      endcase")
            lines.append("    end")
        if not sched.solo:
            lines.append("    always_comb begin")
            lines.append(f"      for (int unit = 0; unit < {num_cmac}; unit++) begin")
            lines.append("        solo_cmac_op[unit] = '0;")
            lines.append("      end")
            for name in ("recip_op", "estimate_op", "sample_op", "demap_op", "second_estimate_op"):
                lines.append(f"      solo_{name} = '0;")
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
    out.append("The schedule places the 42 CMAC operations, 3 reciprocals, 12 loader writes")
    out.append("and 4 demapper reads of one pair in a modulo reservation table of II cycles.")
    out.append("It is chosen for the turnaround. The two groups of subcarrier 0 (layer 0,")
    out.append("then layer 1) fill the first LLR beat of a two-layer 64QAM job,")
    out.append("so the generator looks for the earliest demapper read of the layer 1 group,")
    out.append("and then for the smallest II within the limit. For each deadline and II a")
    out.append("depth-first search places one value at a time, the one with the narrowest")
    out.append("window of write times, and drops a branch when a window closes or when the")
    out.append("free CMAC cycles can no longer hold the remaining accumulations. Each search")
    out.append(f"stops after {NODE_LIMIT} placements, so a deadline that it does not reach")
    out.append("is not proven impossible.")
    out.append("")
    out.append("An accumulation occupies consecutive cycles of one CMAC, because each CMAC")
    out.append("has one accumulator. The narrowing shift of an accumulation is needed one")
    out.append("cycle after its last operation issues, so only that operation waits for the")
    out.append("pair exponent e or a reciprocal shift. The estimate words are written in")
    out.append("the first 8 cycles, in the order the time interpolation takes them.")
    out.append("Samples are written as late as their first reader allows, within the")
    out.append("number of sample buffers given below. Values are then packed into the 24")
    out.append("register file entries as arcs on a circle of SLOTS x II cycles. An entry is")
    out.append("held from the cycle of its write to its last read, because a write in the")
    out.append("cycle of a read would be bypassed to that read. The generator checks the")
    out.append("result with a cycle model of overlapped pairs that start at random slots.")
    out.append("")
    out.append("A pair that starts while no other pair is in flight runs the solo program")
    out.append("instead, where one is given below. It holds the same operations, placed for")
    out.append("one pair alone, so that no modulo reservation delays the first groups. It")
    out.append("has its own pair context (slot SLOTS) and its own ROM rows, counted from its")
    out.append("start. Modulo pairs may start beside it from the delay given below, counted")
    out.append("in cycles from its start. The generator checks that from that delay on no")
    out.append("unit, write port or demapper read of a modulo pair meets one of the solo")
    out.append("pair, that the solo groups come first, and that every solo entry is free")
    out.append("before a modulo pair that starts that late writes it. A job's first pair")
    out.append("therefore reaches its groups sooner, and its second pair starts later than")
    out.append("it would in the modulo program.")
    out.append("")
    out.append("A one-layer job needs the first two pairs for its first LLR beat, so its")
    out.append("first pair runs the duo program instead of the solo program, where one is")
    out.append("given below. It holds the operations that the layer 0 groups of two pairs")
    out.append("need (the layer 1 values of a one-layer pair are never read), for the first")
    out.append("pair in slot SLOTS and for the second in slot SLOTS + 1. The second pair")
    out.append(f"joins at row {DUO_JOIN} if it is ready in that cycle, and otherwise starts in")
    out.append("the modulo program after the delay. Each pair's eight estimate words are")
    out.append("written two a cycle, the second word of each cycle through the grid loader's")
    out.append("write port, which no sample takes in those cycles. The generator places the")
    out.append("operations by list scheduling: in each cycle every free unit takes the ready")
    out.append("operation whose latest start is earliest, and over up to")
    out.append(f"{DUO_TRIALS} trials the priorities get random offsets and operations with")
    out.append("slack are held back at random. It takes the first placement that reads the")
    out.append("four groups one a cycle by the earliest deadline, and checks it with the same")
    out.append("delay and entry rules as the solo program and in the cycle model.")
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
    out.append("     - layer 1 read of subcarrier 0 (cycle)")
    out.append("     - bound without unit conflicts (cycle)")
    out.append("     - sample buffers")
    out.append("     - solo layer 1 read of subcarrier 0 (cycle)")
    out.append("     - solo length (cycles)")
    out.append("     - solo delay (cycles)")
    out.append("     - duo layer 0 reads (cycles)")
    out.append("     - duo length (cycles)")
    out.append("     - duo delay (cycles)")
    for num_cmac in (1, 2, 3):
        sched = schedules[num_cmac]
        out.append(f"   * - {num_cmac}")
        out.append(f"     - {sched.ii}")
        out.append(f"     - {sched.length}")
        out.append(f"     - {sched.slots}")
        out.append(f"     - {sched.rows}")
        out.append(f"     - {sched.used} of {ENTRIES}")
        out.append(f"     - {min(sched.demap_time.values())}")
        out.append(f"     - {sched.demap_time[(0, 1)]}")
        out.append(f"     - {sched.bound}")
        out.append(f"     - {sched.sample_buffers}")
        out.append(f"     - {sched.solo.demap_time[(0, 1)] if sched.solo else 'none'}")
        out.append(f"     - {sched.solo.length if sched.solo else ''}")
        out.append(f"     - {sched.solo.delay if sched.solo else ''}")
        out.append(f"     - {', '.join(str(time) for time in sorted(sched.duo.demap_time.values())) if sched.duo else 'none'}")
        out.append(f"     - {sched.duo.length if sched.duo else ''}")
        out.append(f"     - {sched.duo.delay if sched.duo else ''}")
    out.append("")
    for num_cmac in (1, 2, 3):
        sched = schedules[num_cmac]
        title = f"NUM_CMAC = {num_cmac}"
        out.append(title)
        out.append("-" * len(title))
        out.append("")
        out += listing(sched.ops, "entries by slot",
                       lambda name, sched=sched: "/".join(str(sched.entry[(name, slot)]) for slot in range(sched.slots)))
        if sched.solo:
            title = f"Solo program, NUM_CMAC = {num_cmac}"
            out.append(title)
            out.append("-" * len(title))
            out.append("")
            out += listing(sched.solo.ops, "entries", lambda name, solo=sched.solo: str(solo.entry[name]))
        if sched.duo:
            title = f"Duo program, NUM_CMAC = {num_cmac}"
            out.append(title)
            out.append("-" * len(title))
            out.append("")
            out += listing(sched.duo.ops, "entries", lambda name, duo=sched.duo: str(duo.entry[name]))
    path.write_text("\n".join(line.rstrip() for line in out) + "\n")


def listing(ops, entries_title, entries_of):
    out = [".. list-table::", "   :header-rows: 1", "",
           "   * - time", "     - unit", "     - operation", "     - shift", "     - result", f"     - {entries_title}"]
    for op in sorted(ops, key=lambda item: (item["time"], item["unit"])):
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
            if op["kind"] == "est" and op["unit"] == "grid":
                text = "estimate word, grid port"
            shift = ""
            result = op["value"]
            names = [op["value"]]
        else:
            text = f"demap subcarrier {op['subcarrier']}, layer {op['layer']}"
            if "pair" in op:
                text = f"demap pair {op['pair']}, subcarrier {op['subcarrier']}, layer {op['layer']}"
            shift = ""
            result = ""
            names = op["reads"]
        out.append(f"   * - {op['time']}")
        out.append(f"     - {UNIT_NAMES.get(op['unit'], op['unit'])}")
        out.append(f"     - {text}")
        out.append(f"     - {shift}")
        out.append(f"     - {result}")
        out.append("     - " + "; ".join(f"{name} {entries_of(name)}" for name in names))
    out.append("")
    return out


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
        if sched.duo:
            simulate(sched, pairs=200, seed=2, duo_share=0.7)
        schedules[num_cmac] = sched
        print(f"NUM_CMAC {num_cmac}: II {sched.ii}, length {sched.length}, slots {sched.slots}, "
              f"entries {sched.used}, first demap {min(sched.demap_time.values())}, "
              f"layer 1 demap {sched.demap_time[(0, 1)]} (bound {sched.bound}), "
              f"solo {'none' if not sched.solo else f'layer 1 demap {sched.solo.demap_time[(0, 1)]}, length {sched.solo.length}, delay {sched.solo.delay}'}, "
              f"duo {'none' if not sched.duo else f'demap {sorted(sched.duo.demap_time.values())}, length {sched.duo.length}, delay {sched.duo.delay}, join {sched.duo.join}'}, "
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
