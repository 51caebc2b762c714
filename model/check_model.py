#!/usr/bin/env python3
import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kosciuszko_model import (CANDIDATE_LAST, CANDIDATE_WORD, COST_WORD, Case, Config, CtuStep, Model,
                              decision_word, evaluated_nodes, set_length, substitute)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
BAD_CASE = "model_bad"

failures = []


def expect(label, actual, wanted):
    if actual == wanted:
        print("pass  %s" % label)
        return
    failures.append(label)
    if isinstance(wanted, int) and isinstance(actual, int):
        print("FAIL  %s: got %x, expected %x" % (label, actual, wanted))
    else:
        print("FAIL  %s: got %r, expected %r" % (label, actual, wanted))


# SCENARIO HELPERS

def plain_words(size, luma, chroma, record, context, coder):
    words = {}
    for address in range(size // 8):
        words[address] = luma * 0x0101010101010101
        words[8 + address] = luma * 0x0101010101010101
    for base in (16, 20, 24, 28):
        for address in range(max(1, size // 16)):
            words[base + address] = chroma * 0x0101010101010101
    for address in range(((size // 8) + 1) // 2):
        words[32 + address] = record * 0x100000001
        words[36 + address] = record * 0x100000001
    for address in range(40, 48):
        words[address] = context * 0x0101010101010101
    words[48] = coder
    return words


def cu_entries(words, distortion, rate, split_rate, tag, last=True):
    entries = [(CANDIDATE_WORD, address, words[address]) for address in sorted(words)]
    if last:
        entries[-1] = (CANDIDATE_LAST,) + entries[-1][1:]
    entries.append((COST_WORD, 0, distortion | rate << 32 | split_rate << 48 | tag << 60))
    return entries


def run(width, height, lam, cus, ctus=1):
    return Model([(0, Config(width, height, lam))]).run([entry for cu in cus for entry in cu], ctus)


def plain_cu(size, value, depth, distortion=100, rate=1, split_rate=0):
    words = plain_words(size, value, value + 1, value + 2, value + 3, value + 4)
    return cu_entries(words, distortion, rate, split_rate, depth)


# HAND-COMPUTED FACTS

def check_lengths():
    for size, length in ((8, 14), (16, 19), (32, 29), (64, 49)):
        expect("set length N=%d" % size, set_length(size), length)

    # Every size in a whole CTU
    config = Config(64, 64, 64)
    nodes = evaluated_nodes(0, 0, config)
    cus = [plain_cu(node.size, 1 + index % 200, node.depth) for index, node in enumerate(nodes)]
    result = run(64, 64, 64, cus)
    expect("CUs in an inside CTU", result.cu_count, 85)
    expect("beats of a fully evaluated CTU", len(result.beats), 1365)
    lengths = sorted({(record.node.size, len(record.beats)) for record in result.sets})
    expect("set lengths in a CTU", lengths, [(8, 14), (16, 19), (32, 29), (64, 49)])
    expect("last flags, one a set", sum(last for last, _ in result.beats), 85)


def check_substitution():
    expect("nothing available gives 128", substitute([None] * 33), [128] * 33)
    unit = list(range(10, 18))
    samples = [None] * 17 + unit + [None] * 8
    expect("single available unit propagates", substitute(samples), [10] * 17 + unit + [17] * 8)
    expect("corner takes part", substitute([None, 5, None, 7]), [5, 5, 5, 7])


def check_two_units():
    # 16x8 picture: Q000 then Q001, the only CUs
    first = plain_words(8, 0, 0, 0, 0x11, 0x1234)
    first[0] = 0x2726252423222120
    first[8] = 0x2736353433323130
    first[16] = 0xEEEEEEEE43424140
    first[20] = 0xEEEEEEEE43525150
    first[32] = 0x0BADBEEF0A0B0C0D
    first[36] = 0x0F0F0F0F0A0B0C0D
    first[48] = 0x0123456789ABCDEF
    second = plain_words(8, 0x99, 0x98, 0x97, 0x96, 0x95)
    cus = [cu_entries(first, 5, 5, 0, 3), cu_entries(second, 5, 5, 0, 3)]
    result = run(16, 8, 64, cus)
    start, following = result.sets[0].beats, result.sets[1].beats

    filled = 0x80808080808080808080808080808080
    expect("picture-start header", start[0], 0x40003)
    expect("picture-start contexts are zero", start[1:5], [0] * 4)
    expect("picture-start luma", start[5:8], [filled, 0x80 | 0x8080808080808080 << 64, 0x8080808080808080])
    expect("picture-start Cb", start[8:10], [0x8080808080808080 | 0x80 << 64, 0x8080808080808080])
    expect("picture-start modes", start[12:14], [0, 0])

    expect("Q001 header", following[0], 0x100007 | 0x0123456789ABCDEF << 64)
    expect("Q001 contexts from Q000", following[1:5], [0x11111111111111111111111111111111] * 4)
    expect("Q001 luma", following[5:8],
           [0x2727272727272727 | 0x3031323334353627 << 64,
            0x30 | 0x3030303030303030 << 64,
            0x3030303030303030])
    expect("Q001 Cb", following[8:10], [0x5051524343434343 | 0x50 << 64, 0x5050505050505050])
    expect("Q001 modes", following[12:14], [0x0A0B0C0D << 32, 0])
    expect("16x8 decision word", result.decisions[0], 0x10000004600023)


def check_decisions():
    # 32x16: children sum 4 * 164 = 656, so Q00 has Jsplit = 64 * 2 + 656 = 784
    children = [plain_cu(8, 10 + index, 3, distortion=100, rate=1, split_rate=0xFFF) for index in range(4)]
    following = [plain_cu(16, 0x40, 2, distortion=1)] + [plain_cu(8, 0x50, 3) for _ in range(4)]
    tie = run(32, 16, 64, [plain_cu(16, 1, 2, distortion=144, rate=10, split_rate=2)] + children + following)
    expect("tie keeps unsplit", tie.decisions[0], 0x10000000600003)
    split = run(32, 16, 64, [plain_cu(16, 1, 2, distortion=145, rate=10, split_rate=2)] + children + following)
    expect("one above the tie splits", split.decisions[0], 0x10000000600023)

    # Q01 sees Q00's own right column only when Q00 stays unsplit
    expect("Q01 left rows 15..0 after unsplit Q00", tie.sets[5].beats[6], 0x01010101010101010101010101010101)
    expect("Q01 left rows 15..0 after split Q00", split.sets[5].beats[6], 0x0B0B0B0B0B0B0B0B0D0D0D0D0D0D0D0D)

    config = Config(64, 64, 64)
    cus = [plain_cu(node.size, 1, node.depth, distortion=1 if node.depth == 0 else 1000)
           for node in evaluated_nodes(0, 0, config)]
    result = run(64, 64, 64, cus)
    expect("all-unsplit CTU has no split flags", result.decisions[0] & 0x1FFFFF, 0)
    expect("all-unsplit CTU word", result.decisions[0], 1 << 52)

    # CTU (0, 16) of 1920x1080 crosses at 1080: the CTU, Q2, Q3, Q22, Q23, Q32, Q33
    config = Config(1920, 1080, 64)
    crossing = (1 << 0) | (1 << 3) | (1 << 4) | (1 << 15) | (1 << 16) | (1 << 19) | (1 << 20)
    for column, last in ((0, 0), (29, 1)):
        step = CtuStep(0, column, 16, config, 0)
        word = decision_word(step, {node.path: False for node in evaluated_nodes(column, 16, config)})
        expect("1080 last row CTU %d crossing word" % column, word,
               crossing | crossing << 21 | column << 42 | 16 << 47 | last << 52)
    expect("1080 last row CUs", len(evaluated_nodes(0, 16, config)), 70)
    expect("1080 inside CUs", len(evaluated_nodes(29, 15, config)), 85)


def check_start_states():
    # 72x8: eight 8x8 CUs, then one in the CTU to the right
    config = Config(72, 8, 64)
    cus = [plain_cu(node.size, 0x11 * (index + 1), node.depth)
           for index, node in enumerate(evaluated_nodes(0, 0, config))]
    cus.append(plain_cu(8, 0xF0, 3))
    result = run(72, 8, 64, cus, ctus=2)
    expect("CUs of 72x8", result.cu_count, 9)
    last_set = result.sets[-1].beats
    expect("next CTU header", last_set[0] & 0xFFFFFFFFFFFFFFFF, 0x100103)
    expect("next CTU starts from the last CU's coder state", last_set[0] >> 64, 0x8C)
    expect("next CTU starts from the last CU's contexts", last_set[1], 0x8B * 0x01010101010101010101010101010101)
    expect("next CTU left units from Q111", last_set[5], 0x88888888888888888888888888888888)
    expect("next CTU left record from Q111", last_set[12], 0x8A << 32)

    # Second 8x8 picture starts from zeros again
    result = run(8, 8, 64, [plain_cu(8, 0x20, 3), plain_cu(8, 0x30, 3)], ctus=2)
    expect("second picture start state", result.sets[1].beats[:5], [0x40003, 0, 0, 0, 0])


def check_malformed():
    good = run(16, 16, 64, [plain_cu(16, 1, 2, 144, 10, 2)] + [plain_cu(8, 5, 3) for _ in range(4)])
    words = plain_words(8, 5, 6, 7, 8, 9)
    cus = [plain_cu(16, 1, 3, 144, 10, 2)] + [plain_cu(8, 5, 3) for _ in range(3)]
    cus.append(cu_entries(words, 100, 1, 0, 3, last=False))
    bad = run(16, 16, 64, cus)
    expect("wrong depth tag sets err_depth", bad.err_depth, True)
    expect("missing cand_last sets err_last", bad.err_last, True)
    expect("clean run sets no flag", (good.err_depth, good.err_last), (False, False))
    expect("malformed costs keep the outcome", bad.decisions, good.decisions)
    expect("malformed costs keep the sets", bad.beats, good.beats)


# CASE FOLDERS

def compare_case(folder):
    case = Case(folder)
    result = case.run_model()
    name = os.path.basename(folder.rstrip("/"))
    problems = []
    cfg = case.cfg
    counts = [(8, "sets", len(result.sets)), (9, "beats", len(result.beats)), (10, "entries", len(case.entries))]
    for index, label, value in counts:
        if cfg[index] != value:
            problems.append("cfg[%d] %s is %d, model gives %d" % (index, label, cfg[index], value))
    if cfg[11] & 6 != result.flags:
        problems.append("cfg[11] error flags %d, model gives %d" % (cfg[11] & 6, result.flags))
    if cfg[3] != len(result.decisions) or len(case.dec) != cfg[3]:
        problems.append("%d decision words for %d expected" % (len(case.dec), cfg[3]))
    if len(case.ref) != len(result.beats):
        problems.append("%d beats in ref.hex, model gives %d" % (len(case.ref), len(result.beats)))
    for index, (wanted, actual) in enumerate(zip(result.beats, case.ref)):
        if wanted != actual:
            problems.append("beat %d: file %d %032x, model %d %032x"
                            % (index, actual[0], actual[1], wanted[0], wanted[1]))
            break
    for index, (wanted, actual) in enumerate(zip(result.decisions, case.dec)):
        if wanted != actual:
            problems.append("decision %d: file %016x, model %016x" % (index, actual, wanted))
            break
    for problem in problems:
        print("FAIL  %s: %s" % (name, problem))
    if not problems:
        print("pass  %s: %d sets, %d beats, %d decisions"
              % (name, len(result.sets), len(result.beats), len(result.decisions)))
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--case", help="compare one case folder with the model and exit 1 on a mismatch")
    arguments = parser.parse_args()

    if arguments.case:
        return 0 if compare_case(arguments.case) else 1

    check_lengths()
    check_substitution()
    check_two_units()
    check_decisions()
    check_start_states()
    check_malformed()

    names = sorted(name for name in os.listdir(CASES)
                   if name != BAD_CASE and os.path.isdir(os.path.join(CASES, name)))
    if not names:
        failures.append("no case folders")
        print("FAIL  no case folders in %s" % CASES)
    for name in names:
        if not compare_case(os.path.join(CASES, name)):
            failures.append(name)

    if failures:
        print("model check FAILED: %d" % len(failures))
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException:
        # A crash must not pass for a detected mismatch.
        traceback.print_exc()
        sys.exit(2)
