#!/usr/bin/env python3
"""Throughput cases by MPDU length and cipher, written into tests/cases/throughput/."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from gen_cases import LANES, Traffic, keymap, read_counters, session_word  # noqa: E402
from model.rxsec_model import CONTEXT0, SESSION0, CaseWriter, ampdu  # noqa: E402

DIRECTORY = ROOT / "tests" / "cases" / "throughput"
MANIFEST = DIRECTORY / "cases.csv"

QOS_HEADER_BYTES = 26
SECURITY_HEADER_BYTES = 8
FCS_BYTES = 4

# cipher: key bytes, MIC bytes
CIPHERS = {"ccmp128": (16, 8), "gcmp256": (32, 16)}

# MPDU length as the delimiter gives it: MPDUs in the case. The bench's steady state
# needs 5 x LANES MPDUs at least. Longer MPDUs get fewer to keep each run short.
LENGTHS = {64: 96, 256: 64, 1500: 40, 11454: 16}

# Cases played again with a block-ack session on each of TIDs 0 to 3
SESSION_CASES = [("ccmp128", 64), ("ccmp128", 1500), ("gcmp256", 64)]

# Cases played again with this back-pressure (percent) on both output streams
BACKPRESSURE_CASES = {"gcmp256_64": 20, "gcmp256_64_session": 20}

# Longer cases under their own names: cipher, MPDU lengths in turn, MPDUs. maxmpdu is
# also a run of the derivative's sign-off bench, so its length is kept to what the
# bench's time allows.
NAMED_CASES = {
    "maxmpdu": ("ccmp128", [11454], 24),
    "ccmp128_mix": ("ccmp128", [11454, 64, 1500, 256, 4000, 11454, 700, 64], 48),
}

MPDUS_PER_AMPDU = 4
TIDS = 4
LINKS = 3


def payload_bytes(cipher, length):
    _, mic = CIPHERS[cipher]
    return length - QOS_HEADER_BYTES - SECURITY_HEADER_BYTES - mic - FCS_BYTES


def case_name(cipher, length, sessions=False):
    return f"{cipher}_{length}" + ("_session" if sessions else "")


def throughput_case(cipher, length, count, sessions=False, name=None):
    """Back-to-back QoS data MPDUs of one length (or of a list of lengths in turn),
    in A-MPDUs of four that rotate over the three links, all under one key, as the
    workload case builds them.

    With sessions, each TID has its own session from its first SN, and the SNs of
    a TID run on from there, so that every MPDU is released as it completes.
    Payloads and PNs are those of the case without sessions.
    """
    key_bytes, _ = CIPHERS[cipher]
    lengths = length if isinstance(length, list) else [length]
    traffic = Traffic(sum(lengths) + key_bytes)
    name = name or case_name(cipher, length, sessions)
    case = CaseWriter(name, lanes=LANES, directory=DIRECTORY)
    key = traffic.key(key_bytes)
    for link in range(LINKS):
        case.write(keymap(link, 0, 0), 0x10)
    case.install(0, key)

    # Each TID's first SN is the one it has without sessions
    next_sn = [1 + tid * MPDUS_PER_AMPDU for tid in range(TIDS)]
    if sessions:
        for tid in range(TIDS):
            case.write(SESSION0 + tid, session_word(tid, 0, next_sn[tid]))

    protect = traffic.ccmp if cipher == "ccmp128" else traffic.gcmp
    pn = 1
    for number in range(count // MPDUS_PER_AMPDU):
        tid = number % TIDS
        mpdus = []
        for _ in range(MPDUS_PER_AMPDU):
            sn = next_sn[tid] if sessions else pn
            size = lengths[(pn - 1) % len(lengths)]
            mpdu = protect(traffic.qos(sn, payload_bytes(cipher, size), tid=tid), key, pn)
            if len(mpdu) != size:
                raise ValueError(f"{case.name}: MPDU of {len(mpdu)} bytes, expected {size}")
            mpdus.append(mpdu)
            next_sn[tid] += 1
            pn += 1
        case.beats(ampdu(mpdus), link=number % LINKS)
    if sessions:
        check_in_sequence(case, count)

    case.read(CONTEXT0)
    if sessions:
        for tid in range(TIDS):
            case.read(SESSION0 + tid)
    read_counters(case)
    return case.finish()


def check_in_sequence(case, count):
    """Every MPDU must be a usable session MPDU that leaves as it completes. One
    held for a hole would leave after a later arrival, so arrival order shows it."""
    released = case.block.descriptor_records
    if len(released) != count:
        raise ValueError(f"{case.name}: {len(released)} descriptors, expected {count}")
    for position, descriptor in enumerate(released):
        if not (descriptor.in_session and descriptor.usable) or descriptor.flushed:
            raise ValueError(f"{case.name}: descriptor {position} is not a usable session MPDU")
    arrivals = [descriptor.arrival for descriptor in released]
    if arrivals != sorted(arrivals):
        raise ValueError(f"{case.name}: descriptors leave out of arrival order")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()

    if any(count % MPDUS_PER_AMPDU for count in LENGTHS.values()):
        raise SystemExit("MPDU counts must be whole A-MPDUs")
    if min(LENGTHS.values()) < 5 * LANES:
        raise SystemExit(f"too few MPDUs for a steady state on {LANES} lanes")

    plays = [(cipher, length, False) for cipher in CIPHERS for length in LENGTHS]
    plays += [(cipher, length, True) for cipher, length in SESSION_CASES]
    names = [case_name(*play) for play in plays]
    unknown = set(BACKPRESSURE_CASES) - set(names)
    if unknown:
        raise SystemExit(f"back-pressure for unknown cases: {', '.join(sorted(unknown))}")

    rows = []
    for cipher, length, sessions in plays:
        name = case_name(cipher, length, sessions)
        count = LENGTHS[length]
        paths = throughput_case(cipher, length, count, sessions)
        rows.append(f"{name},{cipher},{length},{payload_bytes(cipher, length)},{count}")
        size = sum(path.stat().st_size for path in paths)
        print(f"{name}: {count} MPDUs ({size // 1024} KB)")
    for name, (cipher, lengths, count) in NAMED_CASES.items():
        if count % MPDUS_PER_AMPDU or count < 5 * LANES:
            raise SystemExit(f"{name}: {count} MPDUs are not whole A-MPDUs for a steady state")
        paths = throughput_case(cipher, lengths if len(lengths) > 1 else lengths[0], count, name=name)
        if len(lengths) > 1:
            rows.append(f"{name},{cipher},mix,mix,{count}")
        else:
            rows.append(f"{name},{cipher},{lengths[0]},{payload_bytes(cipher, lengths[0])},{count}")
        size = sum(path.stat().st_size for path in paths)
        print(f"{name}: {count} MPDUs ({size // 1024} KB)")
    for cipher, length, sessions in plays:
        name = case_name(cipher, length, sessions)
        if name in BACKPRESSURE_CASES:
            rows.append(f"{name},{cipher},{length},{payload_bytes(cipher, length)},"
                        f"{LENGTHS[length]},{BACKPRESSURE_CASES[name]}")

    # The case files have no comment record, so the manifest carries the mark
    header = ["# Generated by tests/throughput/gen.py from the reference model, with the",
              "# NAME.stim, NAME.pt and NAME.desc files beside it. Do not edit; run the script again.",
              "# A row with bp is played with that back-pressure in percent on both output streams.",
              "# A row with mix has MPDUs of several lengths in turn (NAMED_CASES in the script).",
              "name,cipher,mpdu_bytes,payload_bytes,mpdus,bp"]
    MANIFEST.write_text("\n".join(header + rows) + "\n")
    print(f"manifest: {MANIFEST.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
