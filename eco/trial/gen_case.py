#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases  # noqa: E402
import prs_model as model  # noqa: E402
from gen_cases import Channel, Stream, expect, last_report, nr_context  # noqa: E402


def case_eco_trial():
    rng = np.random.RandomState(110)
    stream = Stream()
    context = nr_context(n_id=2222, comb=4, symbols=4, first_symbol=6, comb_offset=1, subcarriers=256,
                         start_prb=48, window_start=990, shift=1, frame_slots=20, noise_word=96, factor=0)
    channel = Channel(rng, [(1400, 50.0), (500, 58.5)], noise=150)
    stream.context(6, context)

    # factor 0 on two slots, then the same window at 255 and at 1
    stream.start(6, slot=11, clear=True)
    for _ in range(2):
        stream.slot(channel)
    stream.readout(6)
    unset = last_report(stream)
    expect(unset["found"] and unset["first"] > 0 and unset["threshold"] > 0, "factor 0 finds the path only")

    # the update sets the reconfigured flag, which is the only field that may differ
    stream.update(6, factor=model.FACTOR_MAX)
    stream.readout(6)
    expect(dict(last_report(stream), reconfigured=0) == dict(unset, reconfigured=0),
           "factor 0 reads as the largest factor")

    stream.update(6, factor=1)
    stream.readout(6)
    expect(last_report(stream)["threshold"] == last_report(stream)["noise"] // 16, "factor 1 is taken as it is")

    # one more slot at factor 0 with no path, which finds nothing
    stream.update(6, factor=0)
    stream.start(6, slot=0, clear=True)
    stream.slot(Channel(rng, [], noise=300))
    stream.readout(6)
    expect(not last_report(stream)["found"], "noise alone stays under the threshold")
    return stream


def main(argv):
    target = pathlib.Path(argv[1]) if len(argv) > 1 else ROOT / "tests" / "cases"
    stream = case_eco_trial()
    stream.end()
    folder = target / "eco_trial"
    folder.mkdir(parents=True, exist_ok=True)
    model.write_case(folder, stream.items, stream.engine.reports)
    print(f"eco_trial {len(stream.items):6d} items {len(stream.engine.reports) // 4:4d} reports "
          f"{gen_cases.estimate_cycles(stream.items):8d} cycles")


if __name__ == "__main__":
    main(sys.argv)
