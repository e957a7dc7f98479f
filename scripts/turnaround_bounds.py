#!/usr/bin/env python3
"""Start of the second pair beside the solo program, and the earliest first beat of a one-layer QPSK job."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "rtl" / "gen"))
import eq_program as program  # noqa: E402

NUM_CMAC = 2
# cycles from an accepted decode result to the program's first row, and from a demapper read to its beat,
# as the turnaround run measures them for two-layer 64QAM (layer 1 read in cycle 39, beat in cycle 60)
BEFORE_PROGRAM = 13
AFTER_READ = 8


def exact_delay(solo, modulo_uses, ii):
    """Smallest delay from which a modulo pair, and the pairs one II apart after it, meet no unit,
    write port, loader or demapper read of the solo pair, whatever later cycle the first one starts in."""
    solo_uses = {unit: set(times) for unit, times in program.unit_times(solo.ops).items()}

    def meets(start):
        for pair in range(4):
            first = start + pair * ii
            if first >= solo.length:
                return False
            for unit, times in modulo_uses.items():
                if any(first + time in solo_uses.get(unit, ()) for time in times):
                    return True
        return False

    delay = solo.length
    while delay > 1 and not meets(delay - 1):
        delay -= 1
    return delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nodes", type=int, default=300000, help="placements searched for each solo deadline")
    parser.add_argument("--deadlines", type=int, default=2, help="solo deadlines searched from the program's own")
    arguments = parser.parse_args()

    sched = program.build(NUM_CMAC)
    modulo_uses = program.unit_times(sched.ops)
    modulo_read = sched.demap_time[(1, 0)]
    print(f"NUM_CMAC {NUM_CMAC}: II {sched.ii}, modulo read of subcarrier 1 layer 0 in cycle {modulo_read}, "
          f"solo delay {sched.solo.delay}")

    # exact reservation check of the solo program in the ROM
    delay = exact_delay(sched.solo, modulo_uses, sched.ii)
    print(f"exact delay of the solo program: {delay}, one-layer QPSK first beat "
          f"{BEFORE_PROGRAM + delay + modulo_read + AFTER_READ} cycles")

    # other solo placements that meet the solo program's deadline or later ones
    best = None
    first_deadline = sched.solo.deadline
    for deadline in range(first_deadline, first_deadline + arguments.deadlines):
        search = program.Search(NUM_CMAC, program.SOLO_CIRCLE, deadline, node_limit=arguments.nodes)
        found = 0
        for placed in search.run():
            solo = program.finish(search, placed, 2)
            if solo is None:
                continue
            solo.ops = program.op_list(solo)
            solo.length = max(op["time"] for op in solo.ops) + 1
            found += 1
            delay = exact_delay(solo, modulo_uses, sched.ii)
            if best is None or delay < best[0]:
                best = (delay, deadline)
        print(f"solo deadline {deadline}: {found} placements in {search.nodes} nodes, best exact delay so far "
              f"{best[0] if best else 'none'}")
    if best:
        print(f"best solo placement: delay {best[0]} at deadline {best[1]}, one-layer QPSK first beat "
              f"{BEFORE_PROGRAM + best[0] + modulo_read + AFTER_READ} cycles")

    # dependence bound with unlimited units: the second pair's eight estimate words follow the first pair's
    # on the one estimate write port
    search = program.Search(NUM_CMAC, 1 << 10, 0)
    search.placed = {}
    early, _ = search.windows()
    words = len(search.load_order)
    second = words + max(early["x10"], early["D0"], early["x00"]) + 1
    print(f"dependence bound: layer 0 of subcarrier 0 written in cycle {early['x00']} after the first estimate "
          f"word, so the second pair's subcarrier 1 is read in cycle {second} at the earliest and a one-layer "
          f"QPSK job's first beat comes {BEFORE_PROGRAM + second + AFTER_READ} cycles after its decode result "
          f"with any number of CMACs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
