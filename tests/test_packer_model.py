#!/usr/bin/env python3
"""Packer reference model tests"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import packer_model  # noqa: E402

CASES = ROOT / "tests" / "cases"


def run_case(trace):
    # Compare flits and counters with the case's .flits file
    expected = trace.with_suffix(".flits").read_text().split("\n")
    expected = [line for line in expected if line]
    with trace.open() as handle:
        flits, counters = packer_model.expected_flits(packer_model.read_trace(handle))
    actual = packer_model.format_flits(flits)
    actual += [f"counter {name} {value}" for name, value in counters.items()]
    assert actual == expected, f"{trace.name}: got {actual}, expected {expected}"


def test_flit_cases():
    traces = sorted(CASES.glob("flit_*.trace"))
    assert traces, f"no flit cases in {CASES}"
    for trace in traces:
        print(f"case {trace.name}", flush=True)
        run_case(trace)


def test_bad_trace_line():
    try:
        packer_model.read_trace(["0 open 0"])
    except packer_model.TraceError:
        return
    raise AssertionError("unparsed trace line accepted")


def test_throughput_at_planned_depth():
    spread = packer_model.throughput(8, "spread")
    uniform = packer_model.throughput(8, "random")
    print(f"depth 8: spread {spread:.1f}, random {uniform:.1f} elements per kcycle", flush=True)
    assert spread >= 4000.0
    assert uniform >= 3000.0


def test_credit_round_trip_limits_shallow_queue():
    # Check that a depth below the round trip cannot sustain one lane per bank
    depth = packer_model.CREDIT_ROUND_TRIP - 1
    spread = packer_model.throughput(depth, "spread")
    assert abs(spread - 4000.0 * depth / packer_model.CREDIT_ROUND_TRIP) < 1.0


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
