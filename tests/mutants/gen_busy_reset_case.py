#!/usr/bin/env python3
# Core path reset with the lanes at work

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "cases"))

import gen_cases as cases  # noqa: E402

NAME = "busy_reset"
SEED = 2606
BACKLOG_MACROBLOCKS = 1200


def busy_reset():
    case = cases.Case(NAME, SEED)
    cases.workload_settings(case)
    case.tx_ready(cases.READY_HIGH)

    # One-coefficient macroblocks arrive faster than the lanes take them, so the input FIFO still holds a
    # backlog when the reset's SPI write ends and the lanes are at work when the clear starts
    case.note("one-coefficient macroblocks that no lane codes, more than the input FIFO absorbs")
    for _ in range(BACKLOG_MACROBLOCKS):
        case.macroblock(cases.single_dropped(case))
    case.note("core path reset while the lanes work through the backlog")
    case.soft_reset(cases.CORE_PATH)

    case.note("SPI access and traffic in the first cycles after the core path reset")
    case.read(cases.SCRATCH)
    cases.traffic(case, 8)
    case.wait()
    return case


def main():
    root = Path(sys.argv[1])
    busy_reset().save(root)


if __name__ == "__main__":
    main()
