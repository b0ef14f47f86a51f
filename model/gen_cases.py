#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rra_ref as ref

SEED = 7
COMMAND = "python3 model/gen_cases.py"


def two_symbol_errors(rng, wanted, target=None):
    # draw pairs until the decoder rule gives the wanted outcome
    for _ in range(10000):
        first, second = rng.sample(range(ref.SYMBOLS), 2)
        errors = [(first, rng.randrange(1, 16)), (second, rng.randrange(1, 16))]
        if wanted == "equal values":
            errors[1] = (second, errors[0][1])
        s0 = errors[0][1] ^ errors[1][1]
        s1 = ref.gf_mul(errors[0][1], ref.EXP[first]) ^ ref.gf_mul(errors[1][1], ref.EXP[second])
        if s0 == 0 or s1 == 0:
            kind = "equal values" if s0 == 0 else "s1 zero"
            position = None
        else:
            position = ref.LOG[ref.gf_div(s1, s0)]
            kind = "out of range" if position >= ref.SYMBOLS else "miscorrected"
        if kind != wanted:
            continue
        if target == "check" and position not in (0, 1):
            continue
        if target == "data" and (position is None or position < 2):
            continue
        return errors
    raise RuntimeError(f"no two-symbol error found for {wanted}")


def build_cases(rng):
    cases = []

    def add(name, errors_by_beat=None, data=None, address=None):
        cases.append({"name": name, "errors": errors_by_beat or {}, "data": data, "address": address})

    # clean lines
    add("clean zero data", data=[0] * ref.BEATS)
    add("clean all-ones data", data=[0xFFFFFFFF] * ref.BEATS)
    for index in range(6):
        add(f"clean {index}")

    # one bad symbol in each half
    for position in range(ref.SYMBOLS):
        add(f"single p{position} half A", {rng.randrange(0, 8): [(position, rng.randrange(1, 16))]})
        add(f"single p{position} half B", {rng.randrange(8, 16): [(position, rng.randrange(1, 16))]})

    # two bad symbols, detected
    for wanted in ("equal values", "s1 zero", "out of range"):
        for _ in range(2):
            add(f"double {wanted}", {rng.randrange(ref.BEATS): two_symbol_errors(rng, wanted)})

    # two bad symbols, miscorrected
    for target in ("data", "data", "data", "data", "check", "check"):
        add(f"double miscorrected into {target}",
            {rng.randrange(ref.BEATS): two_symbol_errors(rng, "miscorrected", target)})

    # both halves
    def single():
        return [(rng.randrange(ref.SYMBOLS), rng.randrange(1, 16))]

    add("half A and half B corrected", {rng.randrange(0, 8): single(), rng.randrange(8, 16): single()})
    add("half A detected, half B corrected",
        {rng.randrange(0, 8): two_symbol_errors(rng, "out of range"), rng.randrange(8, 16): single()})
    add("half A corrected, half B detected",
        {rng.randrange(0, 8): single(), rng.randrange(8, 16): two_symbol_errors(rng, "s1 zero")})
    add("half A and half B detected",
        {rng.randrange(0, 8): two_symbol_errors(rng, "equal values"),
         rng.randrange(8, 16): two_symbol_errors(rng, "out of range")})

    # several bad beats
    add("every beat corrected", {beat: single() for beat in range(ref.BEATS)})
    add("five beats corrected", {beat: single() for beat in rng.sample(range(ref.BEATS), 5)})
    beats = rng.sample(range(ref.BEATS), 4)
    add("three corrected, one miscorrected",
        {beats[0]: single(), beats[1]: single(), beats[2]: single(),
         beats[3]: two_symbol_errors(rng, "miscorrected", "data")})
    beats = rng.sample(range(ref.BEATS), 4)
    add("two detected, two corrected",
        {beats[0]: two_symbol_errors(rng, "out of range"), beats[1]: two_symbol_errors(rng, "s1 zero"),
         beats[2]: single(), beats[3]: single()})

    # same address as the first line, with its own tag
    add("repeated address", {rng.randrange(ref.BEATS): single()}, address=0)
    return cases


def build_stimulus(seed=SEED):
    rng = random.Random(seed)
    cases = build_cases(rng)
    if len(cases) > 64:
        raise RuntimeError(f"{len(cases)} requests, at most 64 allowed")

    requests = []
    clean = []
    bursts = []
    tags = rng.sample(range(1 << 16), len(cases))
    for index, case in enumerate(cases):
        # line address bits 1:0 pick the subchannel under the default interleave
        if case["address"] is None:
            address = rng.getrandbits(44) << 2 | index % 4
        else:
            address = requests[case["address"]].address
        reserved = rng.getrandbits(30) if index % 8 == 7 else 0
        requests.append(ref.Request(tags[index], index % 16, address, reserved))

        data = case["data"] or [rng.getrandbits(32) for _ in range(ref.BEATS)]
        codewords = [ref.encode(word) for word in data]
        clean.append(codewords)
        bursts.append([ref.inject(codeword, case["errors"].get(beat, []))
                       for beat, codeword in enumerate(codewords)])
    return cases, requests, clean, bursts


def write_hex(path, width, values):
    lines = [f"// generated by {COMMAND}, do not edit"]
    lines += [f"{value:0{width}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_vectors(directory, requests, bursts, outcome):
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "ref_requests.hex", 24, [ref.request_header(request) for request in requests])
    write_hex(directory / "ref_beats.hex", 10, [beat for burst in bursts for beat in burst])
    write_hex(directory / "ref_flits.hex", 136, outcome.data_flits)
    write_hex(directory / "ref_responses.hex", 6,
              [response.poison << 20 | response.ld_id << 16 | response.tag for response in outcome.responses])
    write_hex(directory / "ref_counters.hex", 8, [outcome.corrected, outcome.poisoned])
    write_hex(directory / "ref_count.hex", 4, [len(requests)])


def summary(cases, clean, outcome):
    detected = 0
    miscorrected = 0
    for codewords, results in zip(clean, outcome.beat_results):
        for codeword, result in zip(codewords, results):
            if result.outcome == ref.UNCORRECTABLE:
                detected += 1
            elif result.beat != codeword:
                miscorrected += 1
    used = sorted(set(outcome.subchannels))
    return [
        f"requests {len(cases)}",
        f"lines with errors {sum(bool(case['errors']) for case in cases)}",
        f"beats detected uncorrectable {detected}",
        f"beats miscorrected {miscorrected}",
        f"lines poisoned {sum(response.poison for response in outcome.responses)}",
        f"subchannels used {used}",
        f"CORRECTED {outcome.corrected:#010x} ({outcome.corrected})",
        f"POISONED {outcome.poisoned:#010x} ({outcome.poisoned})",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--list", action="store_true", help="print every case")
    arguments = parser.parse_args()

    cases, requests, clean, bursts = build_stimulus()
    outcome = ref.run(requests, bursts)
    if sorted(set(outcome.subchannels)) != [0, 1, 2, 3]:
        raise RuntimeError("the requests do not reach every subchannel")
    write_vectors(arguments.out, requests, bursts, outcome)

    if arguments.list:
        for case, request, response in zip(cases, requests, outcome.responses):
            print(f"{request.tag:04x} sub {ref.subchannel(request.address)} poison {response.poison} "
                  f"corrected {response.corrected_beats:2d}  {case['name']}")
    print("\n".join(summary(cases, clean, outcome)))


if __name__ == "__main__":
    main()
