#!/usr/bin/env python3
"""Throughput cases by MPDU length and cipher, written into tests/cases/throughput/."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from gen_cases import (LANES, Traffic, keymap, move_window, read_counters, session_word,  # noqa: E402
                       staging_words)
from model.rxsec_model import BAR0, CONTEXT0, SESSION0, CaseWriter, Raw, add_fcs, ampdu, delimiter  # noqa: E402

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
    "ccmp128_alternate": ("ccmp128", [11454, 2862], 24),
}

# Least MPDU bytes per 1,000 cycles that a case must reach, the three links' peak. A
# long MPDU followed by a medium one can leave too little staging for the next long
# one to start, and the second lane then idles.
FLOORS = {"ccmp128_alternate": 1067}

# The alternation again with the second length stepped, written only on request into a
# folder of its own (about 40 MB), for choosing the start window
SWEEP_LENGTHS = range(2000, 5001, 100)

MPDUS_PER_AMPDU = 4
TIDS = 4
LINKS = 3

# Receive stalls built to come near the bound of the interface specification (Timing),
# judged against it by the longest run of rx_tready low
STALL_LIMIT = 24000
CONFIG = (ROOT / "rtl" / "rxsec_config.sv").read_text()
STAGING_WORDS = 256 * int(re.search(r"STAGING_BANKS = (\d+);", CONFIG).group(1))
START_WORDS = int(re.search(r"START_WORDS = (\d+);", CONFIG).group(1))
LONGEST = 11454


def payload_bytes(cipher, length):
    _, mic = CIPHERS[cipher]
    return length - QOS_HEADER_BYTES - SECURITY_HEADER_BYTES - mic - FCS_BYTES


def case_name(cipher, length, sessions=False):
    return f"{cipher}_{length}" + ("_session" if sessions else "")


def throughput_case(cipher, length, count, sessions=False, name=None, directory=DIRECTORY):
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
    case = CaseWriter(name, lanes=LANES, directory=directory)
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


def stall_start(name):
    traffic = Traffic(len(name))
    case = CaseWriter(name, lanes=LANES, directory=DIRECTORY)
    key = traffic.key()
    for link in range(LINKS):
        case.write(keymap(link, 0, 0), 0x10)
    case.install(0, key)
    return case, traffic, key


def send_longest(case, traffic, key, pn, count=12):
    """Longest MPDUs after the stall, enough for the bench's steady state."""
    for number in range(count // MPDUS_PER_AMPDU):
        mpdus = []
        for _ in range(MPDUS_PER_AMPDU):
            mpdus.append(traffic.ccmp(traffic.qos(pn, payload_bytes("ccmp128", LONGEST), tid=5), key, pn))
            pn += 1
        case.beats(ampdu(mpdus), link=number % LINKS)


def stall_finish(case, traffic, key, pn):
    send_longest(case, traffic, key, pn)
    read_counters(case)
    return case.finish()


def sized(traffic, key, pn, words, tid=5, sn=None):
    """A CCMP-128 QoS MPDU whose region takes exactly that many staging words."""
    mpdu = traffic.ccmp(traffic.qos(pn if sn is None else sn, (words - 8) * 8, tid=tid), key, pn)
    if staging_words(mpdu, 26) != words:
        raise ValueError(f"MPDU of {len(mpdu)} bytes takes {staging_words(mpdu, 26)} words, not {words}")
    return mpdu


def cut(mpdu, words):
    """The MPDU's subframe cut by the packet's end after that many staging words."""
    return ampdu([mpdu])[:4 + 8 * words]


def stall_fill():
    """A longest MPDU and 14 small ones ahead, 250 words free, and then a longest
    MPDU cut at its fourth word, whose zero fill needs the long one's free."""
    case, traffic, key = stall_start("stall_fill")
    pn = 1
    ahead = [traffic.ccmp(traffic.qos(pn, payload_bytes("ccmp128", LONGEST), tid=5), key, pn)]
    pn += 1
    for _ in range(14):
        ahead.append(sized(traffic, key, pn, 26))
        pn += 1
    case.beats(ampdu(ahead), link=0)
    case.beats(cut(traffic.ccmp(traffic.qos(pn, payload_bytes("ccmp128", LONGEST), tid=5), key, pn), 4), link=1)
    pn += 1
    return stall_finish(case, traffic, key, pn)


def stall_fill_lanes():
    """Two medium MPDUs in the lanes, a longest one whose job waits for a lane, and
    then a longest MPDU cut at its fourth word with only the start window free."""
    case, traffic, key = stall_start("stall_fill_lanes")
    medium = (STAGING_WORDS - 1434 - START_WORDS) // 4 * 2
    pn = 1
    ahead = [sized(traffic, key, pn, medium), sized(traffic, key, pn + 1, medium),
             traffic.ccmp(traffic.qos(pn + 2, payload_bytes("ccmp128", LONGEST), tid=5), key, pn + 2)]
    pn += 3
    case.beats(ampdu(ahead), link=0)
    case.beats(cut(traffic.ccmp(traffic.qos(pn, payload_bytes("ccmp128", LONGEST), tid=5), key, pn), 4), link=1)
    pn += 1
    return stall_finish(case, traffic, key, pn)


def stall_reorder():
    """Four sessions that each hold 127 MPDUs behind a hole, then a longest MPDU, 15
    small session MPDUs that each lie beyond their window, and longest MPDUs that
    wait for their frees. Each of the small ones moves its window on completion."""
    case, traffic, key = stall_start("stall_reorder")
    for tid in range(TIDS):
        case.write(SESSION0 + tid, session_word(tid, 0, 0))
    pn = 1
    for tid in range(TIDS):
        held = []
        for sn in range(1, 128):
            held.append(traffic.ccmp(traffic.qos(sn, 18, tid=tid), key, pn))
            pn += 1
        for first in range(0, len(held), 32):
            case.beats(ampdu(held[first:first + 32]), link=tid % LINKS)
    case.quiesce()

    ahead = [traffic.ccmp(traffic.qos(pn, payload_bytes("ccmp128", LONGEST), tid=5), key, pn)]
    pn += 1
    for step in range(15):
        tid = step % TIDS
        ahead.append(traffic.ccmp(traffic.qos(300 * (1 + step // TIDS), 18, tid=tid), key, pn))
        pn += 1
    case.beats(ampdu(ahead), link=0)
    send_longest(case, traffic, key, pn)

    # Every MPDU needs its descriptor, so block-ack requests release the last held ones
    for tid in range(TIDS):
        move_window(case, BAR0 + tid, 2000)
    read_counters(case)
    return case.finish()


def length_error_records():
    """Delimiters of 12,000 and 16,383 bytes, each followed by five short unprotected
    MPDUs, behind a longest MPDU and one of 560 words that leave 54 words free, fewer
    than the start window. A record takes a tag and no words, so nothing here waits
    for staging."""
    case, traffic, key = stall_start("length_error_records")
    pn = 1
    case.beats(ampdu([traffic.ccmp(traffic.qos(pn, payload_bytes("ccmp128", LONGEST), tid=5), key, pn),
                      sized(traffic, key, pn + 1, 560)]))
    pn += 2
    sn = 1
    for length in (12000, 16383):
        short = [add_fcs(traffic.qos(sn + i, 2, tid=6)) for i in range(5)]
        if any(staging_words(mpdu) != 4 for mpdu in short):
            raise ValueError("short MPDUs must take 4 words each")
        sn += 5
        case.beats(ampdu([Raw(delimiter(length))] + short), link=1)
    read_counters(case)
    return case.finish()


STALL_CASES = {"stall_fill": stall_fill, "stall_fill_lanes": stall_fill_lanes, "stall_reorder": stall_reorder,
               "length_error_records": length_error_records}

# The records must not wait for the long MPDU's free, about 14,000 cycles away. The
# short MPDUs behind them still wait a few cycles each for their headers.
STALL_LIMITS = {"length_error_records": 100}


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


def write_sweep(directory):
    cipher, lengths, count = NAMED_CASES["ccmp128_alternate"]
    rows = []
    for second in SWEEP_LENGTHS:
        name = f"{cipher}_alternate_{second}"
        case = throughput_case(cipher, [lengths[0], second], count, name=name, directory=directory)
        rows.append(f"{name},{cipher},mix,mix,{count},,{FLOORS['ccmp128_alternate']}")
        print(f"{name}: {count} MPDUs ({sum(path.stat().st_size for path in case) // 1024} KB)")
    header = ["# Generated by tests/throughput/gen.py --sweep. Do not edit; run the script again.",
              "name,cipher,mpdu_bytes,payload_bytes,mpdus,bp,min_mpdu_rate"]
    (directory / "cases.csv").write_text("\n".join(header + rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sweep", type=Path, metavar="DIR",
                        help="write the alternation sweep into DIR instead of the kept cases")
    arguments = parser.parse_args()
    if arguments.sweep:
        write_sweep(arguments.sweep.resolve())
        return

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
    unknown = set(FLOORS) - set(NAMED_CASES)
    if unknown:
        raise SystemExit(f"floor for unknown cases: {', '.join(sorted(unknown))}")
    for name, (cipher, lengths, count) in NAMED_CASES.items():
        if count % MPDUS_PER_AMPDU or count < 5 * LANES:
            raise SystemExit(f"{name}: {count} MPDUs are not whole A-MPDUs for a steady state")
        paths = throughput_case(cipher, lengths if len(lengths) > 1 else lengths[0], count, name=name)
        floor = f",,{FLOORS[name]}" if name in FLOORS else ""
        if len(lengths) > 1:
            rows.append(f"{name},{cipher},mix,mix,{count}{floor}")
        else:
            rows.append(f"{name},{cipher},{lengths[0]},{payload_bytes(cipher, lengths[0])},{count}{floor}")
        size = sum(path.stat().st_size for path in paths)
        print(f"{name}: {count} MPDUs ({size // 1024} KB)")
    for name, build in STALL_CASES.items():
        paths = build()
        mpdus = sum(1 for line in paths[2].read_text().splitlines() if line.startswith("D "))
        rows.append(f"{name},ccmp128,directed,directed,{mpdus},,,{STALL_LIMITS.get(name, STALL_LIMIT)}")
        print(f"{name}: {mpdus} descriptors ({sum(path.stat().st_size for path in paths) // 1024} KB)")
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
              "# A row with min_mpdu_rate fails below that many MPDU bytes per 1,000 cycles.",
              "# A directed row is built for a receive stall and fails if rx_tready stays low",
              "# longer than max_stall cycles. It gives no throughput figure.",
              "name,cipher,mpdu_bytes,payload_bytes,mpdus,bp,min_mpdu_rate,max_stall"]
    MANIFEST.write_text("\n".join(header + rows) + "\n")
    print(f"manifest: {MANIFEST.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
