"""Directed engine cases aimed at mutant survivors 14 and 98, written to a scratch folder."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model.engine import Engine  # noqa: E402
from model.generate import Builder  # noqa: E402
from model.script import Script, RESET_CORE  # noqa: E402


def engine_hold(rng):
    engine = Engine()
    script = Script(engine, "tests/engine_mutant_probe.py engine_hold")
    build = Builder(script, rng, 0x2)
    build.vectors(0, 0, 2)
    build.weight_set(2, 8, bank=0, base=0, mask_address=255)
    build.run(n=2, mask_address=255, vectors=2, acc_bank=1, acc_base=0, acc_stride=4)
    build.run(n=2, mask_address=255, vectors=2, acc_bank=1, acc_base=8, acc_stride=4)
    build.drain(1, 0, 15, tag=1)
    script.sync()
    for ready in (100, 50, 100):
        script.ready(ready)
        build.run(n=2, mask_address=255, vectors=1, acc_bank=1, acc_base=4, acc_stride=4,
                  first_slot=1)
        build.drain(1, 0, 7, tag=2)
        build.run(n=2, mask_address=255, vectors=1, acc_bank=1, acc_base=12, acc_stride=4,
                  accumulate=1)
        build.drain(1, 12, 3, tag=3)
        script.sync()
    script.ready(30)
    build.run(n=2, mask_address=255, vectors=2, acc_bank=1, acc_base=0, acc_stride=8,
              accumulate=1)
    build.drain(1, 0, 15, tag=4)
    build.fence(tag=5)
    script.sync()
    script.ready(100)
    return script


def engine_rst98(rng):
    engine = Engine()
    script = Script(engine, "tests/engine_mutant_probe.py engine_rst98")
    build = Builder(script, rng, 0x1)
    build.vectors(0, 0, 2)
    build.weight_set(2, 8, bank=0, base=0, mask_address=255)
    build.run(n=2, mask_address=255, vectors=2, acc_bank=0, acc_base=0, acc_stride=4)
    build.fence(tag=9)
    script.sync()
    for delay in range(40):
        build.run(n=2, mask_address=255, vectors=2, acc_bank=0, acc_base=0, acc_stride=4,
                  accumulate=1)
        script.wait(delay)
        script.reset(RESET_CORE, 20, wait_responses=len(script.expected), keep_memories=True)
        build.run(n=2, mask_address=255, vectors=2, acc_bank=0, acc_base=0, acc_stride=4)
        build.run(n=2, mask_address=255, vectors=2, acc_bank=0, acc_base=0, acc_stride=4,
                  accumulate=1)
        build.drain(0, 0, 7, tag=delay)
        script.sync()
    return script


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name, build in (("engine_hold", engine_hold), ("engine_rst98", engine_rst98)):
        script = build(np.random.default_rng(sum(map(ord, name))))
        script.write(os.path.join(options.out, name), "")
        print(name, len(script.entries), "operations,", len(script.expected), "responses")


if __name__ == "__main__":
    main()
