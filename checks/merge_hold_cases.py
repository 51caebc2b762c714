#!/usr/bin/env python3
import argparse
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases  # noqa: E402


def random_case(index, seed):
    rng = random.Random(seed * 7919 + index)
    width = 8 * rng.randint(1, 32)
    height = 8 * rng.randint(1, 24)
    columns = -(-width // 64)
    rows = -(-height // 64)
    ctus = min(columns * rows, rng.randint(2, 6))
    weights = (rng.random(), rng.random(), rng.random())
    options = dict(descending=rng.random() < 0.5, shuffle=0.0 if rng.random() < 0.5 else 0.25)

    def trees(tree_rng, step):
        return lambda node: tree_rng.random() < weights[node.depth]

    return dict(name="probe_%03d" % index, seed=seed * 1000 + index, schedule=[(0, width, height, 64)],
                ctus=ctus, trees=trees, options=options)


def main():
    parser = argparse.ArgumentParser(description="Write random cases for the merge hold probe.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for index in range(arguments.count):
        case = random_case(index, arguments.seed)
        schedule, entries, result = gen_cases.build_case(case)
        gen_cases.write_case(os.path.join(arguments.out, case["name"]), case, schedule, entries, result)
        width, height = case["schedule"][0][1:3]
        print("%s %dx%d %d CTUs %d sets" % (case["name"], width, height, case["ctus"], len(result.sets)))


if __name__ == "__main__":
    main()
