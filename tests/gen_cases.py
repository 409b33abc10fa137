#!/usr/bin/env python3
# Writes the case files of the top-level testbench and of the lane tail test into
# tests/cases/ from the reference model. The files are committed with this script;
# run it again after a change to the model or to a scenario.
"""Scenarios of the top-level testbench and the lane-level tail test."""

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.rxsec_model import (AP_MLD_HI, AP_MLD_LO, BAR0, CNT_ABORT, CNT_FCS,  # noqa: E402
                               CNT_GOOD, CNT_LENGTH, CNT_MIC, CNT_MPDU, CNT_REPLAY, CNT_WINDOW,
                               CONTEXT0, GCMP, GOOD, HOLE_TIMEOUT, INSTALL, KEYMAP0, MIC_ERROR,
                               OWN_MLD_HI, OWN_MLD_LO, SESSION0, START_PN_HI, START_PN_LO,
                               STATUS, CaseWriter, Raw, ack_frame, add_fcs, ampdu, build_aad,
                               ccmp_nonce, data_frame, delimiter, frame_control,
                               install_sequence, key_copy_rows, management_frame,
                               mld_address_writes, protect_ccmp, protect_gcmp, subframe)

CASES = ROOT / "tests" / "cases"

# The lane count is the top's default, which the CAPABILITY register reports
LANES = int(re.search(r"parameter int LANES = (\d+)", (ROOT / "rtl" / "rxsec.sv").read_text()).group(1))

STATION = "02:00:00:00:00:01"
ACCESS_POINT = "02:00:00:00:00:aa"
SOURCE = "02:00:00:00:00:5a"
BROADCAST = "ff:ff:ff:ff:ff:ff"
MULTICAST = "01:00:5e:00:00:fb"


def keymap(link, group, key_id):
    return KEYMAP0 + (link << 3 | group << 2 | key_id)


def session_word(tid, context, win_start, valid=1):
    return valid | tid << 1 | context << 5 | (win_start & 0xFFF) << 9


class Traffic:
    """Frame builders that share one random generator and one set of keys."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def key(self, size=16):
        return self.random.randbytes(size)

    def payload(self, size):
        return self.random.randbytes(size)

    def qos(self, sn, size, tid=0, addr1=STATION, **fields):
        return data_frame(addr1, ACCESS_POINT, SOURCE, seq=sn, tid=tid,
                          payload=self.payload(size), from_ds=1, **fields)

    def plain(self, sn, size, addr1=STATION, **fields):
        return data_frame(addr1, ACCESS_POINT, SOURCE, seq=sn, payload=self.payload(size),
                          from_ds=1, **fields)

    def ccmp(self, frame, key, pn, key_id=0, **fields):
        return add_fcs(protect_ccmp(frame, key, pn, key_id=key_id, **fields))

    def gcmp(self, frame, key, pn, key_id=0, **fields):
        return add_fcs(protect_gcmp(frame, key, pn, key_id=key_id, **fields))


def read_counters(case):
    for address in (CNT_MPDU, CNT_GOOD, CNT_FCS, CNT_MIC, CNT_REPLAY, CNT_ABORT,
                    CNT_LENGTH, CNT_WINDOW):
        case.read(address)


def move_window(case, address, data):
    """A write that moves or ends a window. The block carries the move out after the
    write is acknowledged, so the case waits for the descriptors it releases."""
    case.write(address, data)
    case.quiesce()


def write_inside(case, data, offset, address, value, link=0):
    """One A-MPDU with a register write between its beats, after its first offset bytes.
    The model takes the write after the whole A-MPDU, so the MPDUs that started ahead of
    the write must not depend on it."""
    first = len(case.stimulus)
    case.beats(data, link=link)
    case.write(address, value, settle=False)
    case.stimulus.insert(first + offset // 8, case.stimulus.pop())


def hold_plaintext(case, cycles):
    """H record: pt_tready low for that many cycles from here on, while the stimulus goes
    on. The model has no timing, so only the staging and drain state depend on it."""
    case.stimulus.append(f"H {cycles:08x}")


def stall_stream(case, data, beat, cycles, link=0):
    """One A-MPDU whose receive stream pauses for that many cycles after the given beat."""
    first = len(case.stimulus)
    case.beats(data, link=link)
    case.stimulus.insert(first + beat + 1, f"I {cycles:08x}")


def staging_words(mpdu, decrypted_header=None):
    """Words of staging that an MPDU occupies (specification, Staging layout). For a
    decrypted MPDU decrypted_header is its MAC header length; the MIC is CCMP's."""
    if decrypted_header is None:
        return -(-(len(mpdu) - 4) // 16) * 2
    payload = len(mpdu) - decrypted_header - 8 - 8 - 4
    return -(-(decrypted_header + 8) // 16) * 2 + -(-payload // 16) * 2 + 2


def corrupt(mpdu, offset, mask=0x01):
    data = bytearray(mpdu)
    data[offset] ^= mask
    return bytes(data)


# Sustained CCMP-128 load, 1,500-byte payloads back to back on three links

def workload():
    traffic = Traffic(1)
    case = CaseWriter("workload", lanes=LANES)
    key = traffic.key()
    for link in range(3):
        case.write(keymap(link, 0, 0), 0x10)
    case.install(0, key)
    pn = 1
    for number in range(10):
        mpdus = []
        for _ in range(4):
            mpdus.append(traffic.ccmp(traffic.qos(pn, 1500, tid=number % 4), key, pn))
            pn += 1
        case.beats(ampdu(mpdus), link=number % 3)
    case.read(CONTEXT0)
    read_counters(case)
    return case.finish()


# The standard's CCMP-128 and GCMP-256 test vectors, as received MPDUs

def vectors(case):
    from model.test_ccm import J_ENCRYPTED, J_TK
    from model.test_gcm import G_BODY, G_HEADER, G_TK

    case.write(keymap(0, 1, 0), 0x10 | 1)
    case.write(keymap(1, 1, 0), 0x10 | 2)
    case.install(1, J_TK)
    case.install(2, G_TK)
    case.beats(ampdu([J_ENCRYPTED]), link=0)
    case.beats(ampdu([add_fcs(G_HEADER + G_BODY)]), link=1)
    # Each again: the same PN is now a replay
    case.beats(ampdu([J_ENCRYPTED]), link=0)
    case.beats(ampdu([add_fcs(G_HEADER + G_BODY)]), link=1)
    read_counters(case)


# Both ciphers, four kinds of key, two sessions and frames of every header shape

def mixed():
    traffic = Traffic(3)
    case = CaseWriter("mixed", lanes=LANES)
    pairwise_ccmp = traffic.key()
    pairwise_gcmp = traffic.key(32)
    group_ccmp = traffic.key()
    group_gcmp = traffic.key(32)
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(1, 0, 0), 0x10 | 1)
    case.write(keymap(2, 0, 1), 0x10 | 0)
    case.write(keymap(0, 1, 1), 0x10 | 2)
    case.write(keymap(1, 1, 2), 0x10 | 3)
    case.write(keymap(2, 1, 2), 0x10 | 3)
    case.install(0, pairwise_ccmp)
    case.install(1, pairwise_gcmp)
    case.install(2, group_ccmp, start_pn=0x1_0000_0000)
    case.install(3, group_gcmp, start_pn=77)
    case.write(SESSION0, session_word(0, 0, 0))
    case.write(SESSION0 + 1, session_word(5, 1, 4090))
    case.read(SESSION0 + 1)

    session0 = list(range(0, 40))
    session1 = [(4090 + i) % 4096 for i in range(30)]
    traffic.random.shuffle(session0)
    traffic.random.shuffle(session1)
    pn_group = {2: 0x1_0000_0001, 3: 78}
    pn_other = 500
    for burst in range(15):
        link = burst % 3
        frames = []
        for _ in range(traffic.random.randint(1, 7)):
            kind = traffic.random.choice(["session", "session", "group", "other", "plain", "shapes"])
            size = traffic.random.choice([1, 15, 16, 17, 64, 200, 333, 700])
            if kind == "session" and link != 1 and session0:
                sn = session0.pop()
                frames.append(traffic.ccmp(traffic.qos(sn, size, tid=0), pairwise_ccmp, 1000 + sn,
                                           key_id=0 if link == 0 else 1))
            elif kind == "session" and link == 1 and session1:
                sn = session1.pop()
                frame = traffic.qos(sn, size, tid=5, amsdu=sn & 1)
                frames.append(traffic.gcmp(frame, pairwise_gcmp, 1000 + (sn - 4090) % 4096))
            elif kind == "group" and link == 0:
                frame = traffic.plain(burst, size, addr1=MULTICAST)
                frames.append(traffic.ccmp(frame, group_ccmp, pn_group[2], key_id=1))
                pn_group[2] += 1
            elif kind == "group":
                frame = traffic.qos(burst, size, tid=6, addr1=BROADCAST)
                frames.append(traffic.gcmp(frame, group_gcmp, pn_group[3], key_id=2))
                pn_group[3] += traffic.random.randint(1, 3)
            elif kind == "other" and link == 1:
                frame = traffic.qos(100 + burst, size, tid=3, retry=1)
                frames.append(traffic.gcmp(frame, pairwise_gcmp, pn_other))
                pn_other += 1
            elif kind in ("other", "session"):
                frame = traffic.qos(100 + burst, size, tid=3, retry=1)
                frames.append(traffic.ccmp(frame, pairwise_ccmp, pn_other, key_id=0 if link == 0 else 1))
                pn_other += 1
            elif kind == "plain":
                choice = traffic.random.randint(0, 2)
                if choice == 0:
                    frames.append(add_fcs(traffic.qos(7, size, tid=0)))
                elif choice == 1:
                    frames.append(add_fcs(management_frame(8, BROADCAST, ACCESS_POINT, ACCESS_POINT,
                                                           seq=burst, payload=traffic.payload(size))))
                else:
                    frames.append(add_fcs(ack_frame(STATION)))
            else:
                shape = traffic.random.randint(0, 2)
                if shape == 0:
                    frame = data_frame(STATION, ACCESS_POINT, SOURCE, addr4="02:00:00:00:00:44",
                                       seq=200 + burst, tid=3, payload=traffic.payload(size),
                                       to_ds=1, from_ds=1)
                elif shape == 1:
                    frame = traffic.qos(300 + burst, size, tid=3, order=1,
                                        ht_control=b"\x01\x02\x03\x04")
                else:
                    frame = data_frame(STATION, ACCESS_POINT, SOURCE, addr4="02:00:00:00:00:44",
                                       seq=400 + burst, payload=traffic.payload(size),
                                       to_ds=1, from_ds=1, power_mgmt=1, more_data=1)
                if link == 1:
                    frames.append(traffic.gcmp(frame, pairwise_gcmp, pn_other))
                else:
                    frames.append(traffic.ccmp(frame, pairwise_ccmp, pn_other, key_id=0 if link == 0 else 1))
                pn_other += 1
        case.beats(ampdu(frames, padding_delimiters=burst % 3), link=link)
    move_window(case, BAR0, 40)
    move_window(case, BAR0 + 1, (4090 + 30) % 4096)
    case.read(SESSION0)
    case.read(SESSION0 + 1)
    read_counters(case)
    errors(case)
    return case.finish()


# A window of 128 releases on one class while installs write counters

def r4():
    traffic = Traffic(4)
    case = CaseWriter("r4", lanes=LANES)
    key = traffic.key()
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(1, 0, 0), 0x10 | 1)
    case.install(0, key)
    case.write(SESSION0, session_word(0, 0, 0))

    # SN 1 to 127 held behind the hole at 0, in shuffled order
    held = list(range(1, 128))
    traffic.random.shuffle(held)
    for start in range(0, len(held), 16):
        frames = [traffic.ccmp(traffic.qos(sn, 16, tid=0), key, sn + 1) for sn in held[start:start + 16]]
        case.beats(ampdu(frames))
    case.quiesce()

    # Context 1 install staged, then SN 0 releases 128 in a row as INSTALL lands
    other = traffic.key()
    for address, data in install_writes(1, other)[:-1]:
        case.write(address, data)
    case.beats(ampdu([traffic.ccmp(traffic.qos(0, 16, tid=0), key, 1)]))
    address, data = install_writes(1, other)[-1]
    case.write(address, data, settle=False)
    case.quiesce()

    # SN 129 to 255 held, then a block-ack request flushes them during a GCMP install
    held = list(range(129, 256))
    traffic.random.shuffle(held)
    for start in range(0, len(held), 16):
        frames = [traffic.ccmp(traffic.qos(sn, 16, tid=0), key, sn + 1) for sn in held[start:start + 16]]
        case.beats(ampdu(frames))
    case.quiesce()
    third = traffic.key(32)
    for address, data in install_writes(2, third)[:-1]:
        case.write(address, data)
    case.write(BAR0, 256, settle=False)
    address, data = install_writes(2, third)[-1]
    case.write(address, data, settle=False)
    case.quiesce()

    # The new contexts work and the class counter of context 0 stands at 256
    case.beats(ampdu([traffic.ccmp(traffic.qos(256, 40, tid=0), key, 256),
                      traffic.ccmp(traffic.qos(257, 40, tid=0), key, 258)]))
    case.beats(ampdu([traffic.ccmp(traffic.qos(9, 40, tid=2), other, 5)]), link=1)
    case.read(SESSION0)

    # Four sessions of context 1, two in each reorder SRAM, hold SN 1 to 80 behind holes at
    # SN 0 and 40. SN 0 then releases 1 to 39 while the slots behind the second hole stay
    # held.
    for number in range(4):
        case.write(SESSION0 + number, session_word(4 + number, 1, 0))
    held = [(number, sn) for number in range(4) for sn in range(1, 81) if sn != 40]
    traffic.random.shuffle(held)
    for start in range(0, len(held), 16):
        frames = [traffic.ccmp(traffic.qos(sn, 16, tid=4 + number), other, 1000 + sn)
                  for number, sn in held[start:start + 16]]
        case.beats(ampdu(frames), link=1)
    case.beats(ampdu([traffic.ccmp(traffic.qos(0, 16, tid=4 + number), other, 1000)
                      for number in (2, 0, 3, 1)]), link=1)
    case.quiesce()

    # The install of context 1 waits on 160 held descriptors and 8 in arrival order. The
    # 200-byte payloads keep the last MPDU's beats from fitting in the parser before it
    # is allocated, so every one of them is allocated ahead of the INSTALL write.
    fresh = traffic.key()
    for address, data in install_writes(1, fresh)[:-1]:
        case.write(address, data)
    case.beats(ampdu([traffic.ccmp(traffic.qos(500 + i, 200, tid=2), other, 6 + i) for i in range(8)]),
               link=1)
    address, data = install_writes(1, fresh)[-1]
    case.write(address, data, settle=False)
    case.quiesce()
    case.beats(ampdu([traffic.ccmp(traffic.qos(81, 40, tid=4 + number), fresh, 1) for number in range(4)]),
               link=1)
    for number in range(4):
        case.read(SESSION0 + number)

    # Every context takes decrypted traffic and is installed again with the key it kept.
    # The second install waits for the context's outstanding count to return to zero, and
    # resets the counters, so the same PN is good once more.
    for context in range(16):
        key_of_context = traffic.key()
        case.write(keymap(2, 0, 3), 0x10 | context)
        case.install(context, key_of_context)
        case.beats(ampdu([traffic.ccmp(traffic.qos(600 + context, 30, tid=3), key_of_context, 7, key_id=3)]),
                   link=2)
        case.write(INSTALL, context)
        case.beats(ampdu([traffic.ccmp(traffic.qos(700 + context, 30, tid=3), key_of_context, 7, key_id=3)]),
                   link=2)
    case.read(CONTEXT0 + 15)
    read_counters(case)
    installs_in_replay_bursts(case, traffic)
    return case.finish()


def installs_in_replay_bursts(case, traffic):
    """Four sessions of context 14 each hold 127 MPDUs behind a hole. Every odd step
    carries the PN of the step before it, as a recorded MPDU sent again with a new SN
    would, so the replay check must mark it as a replay when the window releases it. The
    four missing MPDUs then release 512 in a row while context 15 is installed again and
    again. Each install writes its starting PN between two checks. One that took the PN
    SRAM while a check was reading its counter would lose that check's write-back, and
    the replay that follows a lost write would pass. The idle times between the installs
    differ, so that their writes meet the checks at different points. The whole is
    played twice."""
    key = traffic.key()
    case.write(keymap(1, 0, 2), 0x10 | 14)
    case.install(14, key)
    case.install(15, traffic.key())

    def frame(session, sn, pn):
        return traffic.ccmp(traffic.qos(sn, 16, tid=session), key, pn, key_id=2)

    for first_sn, first_pn in ((0, 1), (200, 100)):
        for session in range(4):
            case.write(SESSION0 + session, session_word(session, 14, first_sn))
        for start in range(1, 128, 16):
            for session in range(4):
                case.beats(ampdu([frame(session, first_sn + step, first_pn + step // 2)
                                  for step in range(start, min(start + 16, 128))]), link=1)
        case.quiesce()

        first = len(case.block.descriptor_records)
        case.beats(ampdu([frame(session, first_sn, first_pn) for session in range(4)]), link=1)
        for repeat in range(12):
            case.write(INSTALL, 15, settle=False)
            case.idle(110 + (11 * repeat) % 37)
        case.quiesce()
        released = case.block.descriptor_records[first:]
        assert len(released) == 512
        assert all(d.replay == ((d.sn - first_sn) % 2 == 1) for d in released)
        for session in range(4):
            case.read(SESSION0 + session)
    read_counters(case)


def install_writes(context, key, start_pn=0):
    return install_sequence(context, key, None, start_pn)


# FCS errors that must not move a window or a counter, each followed by its good retry

def r5():
    traffic = Traffic(5)
    case = CaseWriter("r5", lanes=LANES)
    key = traffic.key()
    group_key = traffic.key()
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(0, 1, 1), 0x10 | 4)
    case.install(0, key)
    case.install(4, group_key)
    case.write(SESSION0, session_word(0, 0, 0))

    header = 26
    pn_offset = header
    sn_offset = 22

    def session_pair(sn, pn, size, damage):
        frame = traffic.qos(sn, size, tid=0)
        good = traffic.ccmp(frame, key, pn)
        retry = traffic.ccmp(frame[:1] + bytes([frame[1] | 0x08]) + frame[2:], key, pn)
        if damage == "pn":
            bad = corrupt(good, pn_offset + 5, 0x80)
        elif damage == "sn":
            bad = corrupt(good, sn_offset + 1, 0x40)
        elif damage == "payload":
            bad = corrupt(good, header + 8 + size // 2)
        else:
            bad = corrupt(good, len(good) - 1)
        return bad, retry

    sn = 0
    pn = 1000
    for damage in ("fcs", "pn", "sn", "payload"):
        for size in (100, 1500):
            bad, retry = session_pair(sn, pn, size, damage)
            case.beats(ampdu([bad, retry]))
            sn += 1
            pn += 1

    # The same faults out of any session: group frames, and the receive error flag
    for damage in ("fcs", "pn", "payload"):
        frame = traffic.plain(50, 300, addr1=MULTICAST)
        good = traffic.ccmp(frame, group_key, pn, key_id=1)
        offset = {"fcs": len(good) - 1, "pn": 24 + 4, "payload": 24 + 8 + 40}[damage]
        case.beats(ampdu([corrupt(good, offset), good]))
        pn += 1
    frame = traffic.qos(sn, 700, tid=0)
    good = traffic.ccmp(frame, key, pn)
    case.beats(ampdu([good]), error_at=400)
    case.beats(ampdu([traffic.ccmp(frame[:1] + bytes([frame[1] | 0x08]) + frame[2:], key, pn)]))
    case.read(SESSION0)

    # Lane request queue. The MIC words of a GCMP MPDU reach staging late, so that the
    # lane sends its first MIC read in the cycle before the write-back of the last block.
    # The read waits in its queue entry while the drain takes its bank, and must stay a
    # read once the write lands in the other entry. The plaintext hold sets the drain's
    # place in the 1,000-byte MPDU ahead, and the trials cover eight bank phases, three
    # MIC delays and both entries (a one-block CCMP MPDU moves the lane's entry by one).
    # The stream stops after beat 9, which holds the first MIC word, because the parser
    # writes a word once the beat after it is in.
    gcmp_key = traffic.key(32)
    case.write(keymap(0, 0, 2), 0x10 | 2)
    case.install(2, gcmp_key)
    gcmp_pn = 1
    for hold in range(125, 133):
        for delay in (58, 59, 60):
            for _ in range(2):
                pn += 1
                case.beats(ampdu([traffic.ccmp(traffic.qos(sn, 16, tid=1), key, pn)]))
                case.quiesce()
                hold_plaintext(case, hold)
                case.beats(ampdu([add_fcs(traffic.qos(sn, 1000, tid=2))]))
                late_mic = traffic.gcmp(traffic.qos(sn, 34, tid=1), gcmp_key, gcmp_pn, key_id=2)
                gcmp_pn += 1
                stall_stream(case, ampdu([late_mic, add_fcs(traffic.qos(sn, 200, tid=2))]), 9, delay)
                case.quiesce()
    read_counters(case)
    return case.finish()


# Truncated A-MPDUs, every bad delimiter length and short MPDUs, then good traffic

def r6():
    traffic = Traffic(6)
    case = CaseWriter("r6", lanes=LANES)
    key = traffic.key()
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(1, 0, 0), 0x10 | 0)
    case.install(0, key)
    pn = 1

    # rx_tlast 800 bytes into a 1,546-byte MPDU, with and without an MPDU ahead of it
    for lead in (0, 1):
        frames = []
        if lead:
            frames.append(traffic.ccmp(traffic.qos(1, 200, tid=1), key, pn))
            pn += 1
        long_mpdu = traffic.ccmp(traffic.qos(2, 1500, tid=1), key, pn)
        pn += 1
        assert len(long_mpdu) == 1546
        data = ampdu(frames + [long_mpdu])
        start = len(data) - len(long_mpdu)
        case.beats(data[:start + 800], link=lead)

    # Bad lengths, each in a delimiter of its own between good subframes
    lengths = list(range(1, 14)) + [11455, 11456, 11460, 12000, 12288, 14000, 16000, 16383]
    for start in range(0, len(lengths), 7):
        items = []
        for length in lengths[start:start + 7]:
            items.append(Raw(delimiter(length)))
            items.append(Raw(delimiter(0)))
            items.append(add_fcs(traffic.qos(3, 30, tid=2)))
        case.beats(ampdu(items), link=start % 2)

    # Padding delimiters, a BlockAckReq, a QoS Null and the shortest frames
    block_ack_request = (frame_control(1, 8) + bytes(2) + bytes.fromhex("020000000001")
                         + bytes.fromhex("0200000000aa") + b"\x04\x00" + b"\x10\x00")
    qos_null = data_frame(STATION, ACCESS_POINT, SOURCE, seq=9, tid=0, subtype=12, from_ds=1)
    assert len(add_fcs(block_ack_request)) == 24 and len(add_fcs(qos_null)) == 30
    case.beats(ampdu([add_fcs(block_ack_request), add_fcs(qos_null), add_fcs(ack_frame(STATION)),
                      add_fcs(qos_null)], padding_delimiters=3))
    case.beats(ampdu([add_fcs(ack_frame(STATION))]), link=1)

    # Protected frames too short for their header, CCMP header or MIC
    short = traffic.ccmp(traffic.qos(4, 0, tid=1), key, pn)
    case.beats(ampdu([add_fcs(short[:26 + 8]), add_fcs(short[:26 + 4]), short]))
    pn += 1

    # Good traffic afterwards
    frames = []
    for sn in range(10, 16):
        frames.append(traffic.ccmp(traffic.qos(sn, 64 * sn, tid=1), key, pn))
        pn += 1
    case.beats(ampdu(frames))

    # Staging full to within the last words while plaintext is held. An unprotected
    # 33-byte MPDU (4 words) leads, then ten length-error delimiters, whose completions
    # the drain issues one by one before it reads the next MPDU, then 1,432 and 608 words
    # of unprotected MPDUs. That leaves 4 words free, and the 49-byte CCMP MPDU behind
    # them needs all of its 10. Once the hold ends, the freed 4 words are still 2 short,
    # so it must wait for the 1,432-word MPDU to leave. If the 33-byte MPDU were counted
    # as 6 words, it would start at once and write its last 2 words over the first 2 of
    # the long MPDU before the drain reads them.
    case.quiesce()
    short = add_fcs(traffic.qos(20, 3, tid=2))
    longest = add_fcs(traffic.qos(21, 11454 - 30, tid=2))
    filler = add_fcs(traffic.qos(22, 4865 - 30, tid=2))
    last = traffic.ccmp(traffic.qos(23, 3, tid=1), key, pn)
    pn += 1
    assert [len(short), len(longest), len(filler), len(last)] == [33, 11454, 4865, 49]
    assert staging_words(short) == 4 and staging_words(longest) + staging_words(filler) == 2040
    assert staging_words(last, decrypted_header=26) == 10
    hold_plaintext(case, 4000)
    case.beats(ampdu([short] + [Raw(delimiter(7))] * 10 + [longest, filler], pad_last=True))
    case.beats(ampdu([last]))
    read_counters(case)
    return case.finish()


# Rekey of context 3 with a hole held in its session, then new-key frames

def r7():
    traffic = Traffic(7)
    case = CaseWriter("r7", lanes=LANES)
    old_key = traffic.key()
    new_key = traffic.key()
    case.write(keymap(2, 0, 0), 0x10 | 3)
    case.write(keymap(2, 0, 1), 0x10 | 3)
    case.install(3, old_key)
    case.write(SESSION0 + 2, session_word(0, 3, 100))

    # SN 100 is lost, 101 to 120 are held with PNs near 5,000,000
    frames = [traffic.ccmp(traffic.qos(sn, 120, tid=0), old_key, 4_999_900 + sn) for sn in range(101, 121)]
    case.beats(ampdu(frames[:10]), link=2)
    case.beats(ampdu(frames[10:]), link=2)

    # An old-key frame of the context still in flight when INSTALL is written
    case.quiesce()
    for address, data in install_writes(3, new_key)[:-1]:
        case.write(address, data)
    case.beats(ampdu([traffic.ccmp(traffic.qos(7, 1500, tid=4), old_key, 5_000_500, key_id=1)]), link=2)
    address, data = install_writes(3, new_key)[-1]
    case.write(address, data, settle=False)

    # New-key frames, in the session and out of it, start again from PN 1
    frames = [traffic.ccmp(traffic.qos(sn, 80, tid=0), new_key, sn - 120) for sn in range(121, 131)]
    frames.append(traffic.ccmp(traffic.qos(8, 80, tid=4), new_key, 1, key_id=1))
    case.beats(ampdu(frames), link=2)
    case.read(SESSION0 + 2)
    case.read(CONTEXT0 + 3)

    # Protocol model counterexample: a window move must not overwrite the slot it frees
    case.write(SESSION0 + 2, session_word(0, 3, 0))
    case.beats(ampdu([traffic.ccmp(traffic.qos(5, 60, tid=0), new_key, 1005),
                      traffic.ccmp(traffic.qos(133, 60, tid=0), new_key, 1133)]), link=2)
    move_window(case, BAR0 + 2, 134)

    # Protocol model counterexample: the moving MPDU must not leave before the walk
    case.write(SESSION0 + 2, session_word(0, 3, 0))
    case.beats(ampdu([traffic.ccmp(traffic.qos(3, 60, tid=0), new_key, 2003),
                      traffic.ccmp(traffic.qos(130, 60, tid=0), new_key, 2130)]), link=2)
    move_window(case, BAR0 + 2, 131)

    # Protocol model counterexample: an install must not overtake a released descriptor.
    # The run holds desc_ready low from the first of these writes (+install_hold).
    case.write(SESSION0 + 2, session_word(0, 3, 100))
    case.beats(ampdu([traffic.ccmp(traffic.qos(sn, 60, tid=0), new_key, 5_000_000 + sn)
                      for sn in (100, 101, 102)]), link=2)
    case.write(START_PN_LO, 0, settle=False)
    case.write(START_PN_HI, 0, settle=False)
    case.write(INSTALL, 3, settle=False)
    case.beats(ampdu([traffic.ccmp(traffic.qos(103, 60, tid=0), new_key, 1)]), link=2)
    case.read(SESSION0 + 2)

    # INSTALL written between the sixth and seventh beat of an old-key MPDU. A padding
    # delimiter puts its bytes 0 to 39 (the MAC and CCMP headers) in the first six beats, so
    # the parser has allocated it before the write and decrypts it with the old key.
    newest = traffic.key()
    for address, data in install_writes(3, newest)[:-1]:
        case.write(address, data)
    address, data = install_writes(3, newest)[-1]
    split = ampdu([Raw(delimiter(0)), traffic.ccmp(traffic.qos(9, 600, tid=4), new_key, 10, key_id=1)])
    write_inside(case, split, 48, address, data, link=2)
    case.beats(ampdu([traffic.ccmp(traffic.qos(10, 80, tid=4), newest, 1, key_id=1)]), link=2)

    # Descriptors back up in the replay check while an install of context 6 holds
    # desc_ready low. Each MPDU that the check skips (unprotected or with a bad MIC) waits
    # in its input register behind a checked one until the hold ends.
    frames = []
    pn = 2
    for sn in range(11, 17):
        frames.append(add_fcs(traffic.qos(sn, 20, tid=4)))
        frames.append(traffic.ccmp(traffic.qos(sn, 20, tid=4), newest, pn, key_id=1))
        frames.append(traffic.ccmp(traffic.qos(sn, 20, tid=4), newest, pn + 1, key_id=1,
                                   corrupt_mic=sn % 2 == 0))
        pn += 2
    case.beats(ampdu(frames), link=2)
    for address, data in install_writes(6, traffic.key()):
        case.write(address, data, settle=False)
    case.quiesce()

    # Installs of context 8 with nothing of it in flight. STATUS reads 0 after 80 idle
    # cycles and not yet after 60, so 150 leaves a margin. The idle time differs between
    # the repeats, so that a wrong outstanding count cannot match every read.
    for repeat in range(4):
        case.install(8, traffic.key())
        case.idle(150 + 97 * repeat)
        case.read(STATUS)
    read_counters(case)
    gated_write_window(case, traffic)
    idle_install_status(case, traffic, 10)
    protected_action_in_install(case, traffic)
    return case.finish()


def gated_write_window(case, traffic):
    """Writes that wait for a running install must not act on a block-ack session.

    Session 2 of context 11 holds SN 1 to 4 behind a hole at SN 0. One MPDU of context 9
    is in a lane when INSTALL of context 9 is written, and the run holds desc_ready low
    (+install_hold), so the install drains for hundreds of cycles. A second INSTALL of
    context 9 waits for it. Its data (9) read as a block-ack request of session 2 would
    release SN 1 to 4 as flushed and make SN 0 old."""
    session_key = traffic.key()
    drain_key = traffic.key()
    case.write(keymap(2, 0, 2), 0x10 | 11)
    case.write(keymap(2, 0, 3), 0x10 | 9)
    case.install(11, session_key)
    case.install(9, drain_key)
    case.write(SESSION0 + 2, session_word(5, 11, 0))
    case.beats(ampdu([traffic.ccmp(traffic.qos(sn, 40, tid=5), session_key, 10 + sn, key_id=2)
                      for sn in (3, 1, 4, 2)]), link=2)
    case.quiesce()

    case.beats(ampdu([traffic.ccmp(traffic.qos(30, 1500, tid=2), drain_key, 1, key_id=3)]), link=2)
    case.write(INSTALL, 9, settle=False)
    case.write(INSTALL, 9, settle=False)
    case.read(SESSION0 + 2)
    case.beats(ampdu([traffic.ccmp(traffic.qos(0, 40, tid=5), session_key, 10, key_id=2)]), link=2)
    case.read(SESSION0 + 2)
    case.read(CNT_WINDOW)


def idle_install_status(case, traffic, context):
    """Installs of a context with nothing of it in flight, each read back in STATUS after
    a different idle time (see the installs of context 8 in r7)."""
    for repeat in range(4):
        case.install(context, traffic.key())
        case.idle(150 + 97 * repeat)
        case.read(STATUS)


# Group key with a starting PN of 1,000 and a replayed broadcast frame behind INSTALL

def r8(case):
    traffic = Traffic(8)
    old_key = traffic.key()
    new_key = traffic.key()
    pairwise = traffic.key()
    case.write(keymap(0, 1, 1), 0x10 | 5)
    case.write(keymap(0, 0, 0), 0x10 | 6)
    case.install(5, old_key)
    case.install(6, pairwise)

    # Old-key broadcast frames, the last long enough to be in a lane at INSTALL
    frames = [traffic.ccmp(traffic.plain(sn, 200, addr1=BROADCAST), old_key, 600 + sn, key_id=1)
              for sn in range(3)]
    frames.append(traffic.ccmp(traffic.plain(3, 1500, addr1=BROADCAST), old_key, 603, key_id=1))
    case.beats(ampdu(frames))
    for address, data in install_writes(5, new_key, start_pn=1000)[:-1]:
        case.write(address, data, settle=False)
    address, data = install_writes(5, new_key, start_pn=1000)[-1]
    case.write(address, data, settle=False)

    # The replay waits at the parser during the install, then good and replayed PNs
    frames = [traffic.ccmp(traffic.plain(10, 100, addr1=BROADCAST), new_key, 500, key_id=1),
              traffic.ccmp(traffic.qos(1, 100, tid=0), pairwise, 1),
              traffic.ccmp(traffic.plain(11, 100, addr1=BROADCAST), new_key, 1001, key_id=1),
              traffic.ccmp(traffic.plain(12, 100, addr1=BROADCAST), new_key, 1000, key_id=1),
              traffic.ccmp(traffic.plain(13, 100, addr1=BROADCAST), new_key, 1002, key_id=1)]
    case.beats(ampdu(frames))
    case.read(CONTEXT0 + 5)
    read_counters(case)


# The two play in one run. Their key map entries and contexts are disjoint, so r8 sees
# only the arrival numbers and counters that the vectors leave behind.

def vectors_r8():
    case = CaseWriter("vectors_r8", lanes=LANES)
    vectors(case)
    r8(case)
    return case.finish()


# The three links' A-MPDUs interleaved on the stream, a few subframes to a packet

def interleave():
    traffic = Traffic(14)
    case = CaseWriter("interleave", lanes=LANES)

    # Two keys on every link, one of each cipher, none shared: (context, key ID, key)
    keys = {0: [(0, 0, traffic.key()), (3, 1, traffic.key(32))],
            1: [(1, 0, traffic.key(32)), (4, 1, traffic.key())],
            2: [(2, 0, traffic.key()), (5, 2, traffic.key(32))]}
    for link, entries in keys.items():
        for context, key_id, key in entries:
            case.write(keymap(link, 0, key_id), 0x10 | context)
            case.install(context, key)

    sizes = [1, 15, 16, 17, 40, 100, 333, 700, 1500, 2304, 3000]
    pn = {context: 1 for context in range(6)}
    counts = {link: 0 for link in keys}

    def mpdu(link, size, kind):
        counts[link] += 1
        sn = 100 * link + counts[link]
        if kind == "plain":
            return add_fcs(traffic.qos(sn, size, tid=link))
        context, key_id, key = next(entry for entry in keys[link]
                                    if (len(entry[2]) == 32) == (kind == "gcmp"))
        frame = traffic.qos(sn, size, tid=(link + counts[link]) % 8)
        pn[context] += traffic.random.randint(1, 3)
        protect = traffic.gcmp if len(key) == 32 else traffic.ccmp
        return protect(frame, key, pn[context], key_id=key_id)

    # Each link's A-MPDU as subframes: both ciphers, short and long, a few unprotected
    subframes = {}
    for link in keys:
        units = []
        for number in range(18):
            kind = traffic.random.choice(["ccmp", "gcmp", "ccmp", "gcmp", "plain"])
            size = sizes[(number * 7 + link * 3) % len(sizes)]
            units.append(subframe(mpdu(link, size, kind)))
        subframes[link] = units

    # Units that end their packet, and the number of MPDUs each unit starts
    ends_packet = {link: set() for link in keys}
    mpdus = {link: [1] * len(subframes[link]) for link in keys}

    # Link 1: a delimiter with a bad CRC. Its MPDU and padding stay in the packet that
    # holds the delimiter, up to the next valid delimiter.
    lost = bytearray(subframes[1][6])
    lost[2] ^= 0x5A
    subframes[1][6] = bytes(lost)
    mpdus[1][6] = 0

    # Link 0: a delimiter with a bad signature, and the packet ends 12 bytes into the
    # search that follows it. The link's next packet starts with the rest of the search.
    lost = bytearray(subframes[0][4])
    lost[3] = 0x4F
    subframes[0][4:5] = [bytes(lost[:16]), bytes(lost[16:])]
    mpdus[0][4:5] = [0, 0]
    ends_packet[0].add(4)

    # Link 2: one packet ends 37 bytes into a 754-byte GCMP MPDU, and the link goes on
    # with its next subframe in a later packet. Later on, a packet of padding alone.
    cut = subframe(traffic.gcmp(traffic.qos(299, 700, tid=5), keys[2][1][2], 900, key_id=2))
    subframes[2].insert(9, cut[:4 + 37])
    mpdus[2].insert(9, 1)
    ends_packet[2].update({9, 13, 14})
    subframes[2].insert(14, delimiter(0) * 3)
    mpdus[2].insert(14, 0)

    # Link 0: the receive error flag on the last beat of one packet marks only that packet
    flagged = False

    packets = 0
    previous = None
    position = {link: 0 for link in keys}
    expected_mpdus = 0
    while any(position[link] < len(subframes[link]) for link in keys):
        choices = [link for link in keys if position[link] < len(subframes[link]) and link != previous]
        if not choices:
            choices = [previous]
        # The link with the most subframes left goes next, so all three run to the end
        link = max(choices, key=lambda other: (len(subframes[other]) - position[other], other))
        start = position[link]
        take = min(traffic.random.randint(1, 3), len(subframes[link]) - start)
        for index in range(start, start + take):
            if index in ends_packet[link]:
                take = index - start + 1
                break
        position[link] += take
        expected_mpdus += sum(mpdus[link][start:start + take])
        data = b"".join(subframes[link][start:start + take])
        error_at = None
        if link == 0 and packets >= 5 and not flagged:
            error_at = len(data) - 1
            flagged = True
        case.beats(data, link=link, error_at=error_at)
        packets += 1
        previous = link

    # Every subframe gave one descriptor but those behind the bad delimiters
    assert len(case.block.descriptors) == expected_mpdus
    assert sum(packet.verdict & 0x08 != 0 for packet in case.block.plaintext) == 1
    assert sum(packet.verdict & 0x02 != 0 for packet in case.block.plaintext) == 1
    for context in range(6):
        case.read(CONTEXT0 + context)
    read_counters(case)
    return case.finish()


# Descriptors never overtake their plaintext, and windows never overtake lanes

def order():
    traffic = Traffic(9)
    case = CaseWriter("order", lanes=LANES)
    key = traffic.key()
    other = traffic.key(32)
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(1, 0, 0), 0x10 | 1)
    case.install(0, key)
    case.install(1, other)
    case.write(SESSION0, session_word(0, 0, 0))
    case.write(SESSION0 + 1, session_word(2, 1, 0))

    # An 11,454-byte MPDU in session 0, then a 100-byte one in session 1
    longest = traffic.ccmp(traffic.qos(0, 11454 - 26 - 8 - 8 - 4, tid=0), key, 1)
    assert len(longest) == 11454
    case.beats(ampdu([longest]), link=0)
    case.beats(ampdu([traffic.gcmp(traffic.qos(0, 100, tid=2), other, 1)]), link=1)
    case.quiesce()

    # SN 128 behind a long SN 1 still in its lane must not overtake it
    case.beats(ampdu([traffic.ccmp(traffic.qos(1, 6000, tid=0), key, 2),
                      traffic.ccmp(traffic.qos(129, 40, tid=0), key, 100)]))
    case.quiesce()

    # An unprotected frame with the session's TID and a far SN takes no part in it
    case.beats(ampdu([add_fcs(traffic.qos(2000, 60, tid=0)),
                      traffic.ccmp(traffic.qos(3, 60, tid=0), key, 5),
                      traffic.ccmp(traffic.qos(2, 60, tid=0), key, 4)]))
    case.read(SESSION0)
    move_window(case, BAR0, 130)
    case.read(SESSION0 + 1)
    read_counters(case)
    session_context_bits(case, traffic)
    return case.finish()


def session_context_bits(case, traffic):
    """Session 2 on a context with bit 2 set, which no other run gives it. Its MPDUs
    must join the session and leave in sequence order, and SESSION2 reads the context back."""
    key = traffic.key()
    case.write(keymap(2, 0, 1), 0x10 | 6)
    case.install(6, key)
    case.write(SESSION0 + 2, session_word(3, 6, 50))
    case.read(SESSION0 + 2)
    case.beats(ampdu([traffic.ccmp(traffic.qos(sn, 60, tid=3), key, sn, key_id=1)
                      for sn in (52, 51, 53)]), link=2)
    case.beats(ampdu([traffic.ccmp(traffic.qos(50, 60, tid=3), key, 50, key_id=1)]), link=2)
    case.read(SESSION0 + 2)
    move_window(case, SESSION0 + 2, session_word(3, 6, 0, valid=0))
    case.read(SESSION0 + 2)


# MIC errors, missing keys, unsupported frames and the receive status flags

def errors(case):
    """Error outcomes, played at the end of the mixed run with its sessions ended."""
    traffic = Traffic(10)
    for session in range(4):
        case.write(SESSION0 + session, 0)
    key = traffic.key()
    gcmp_key = traffic.key(32)
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(0, 0, 1), 0x10 | 1)
    case.write(keymap(0, 0, 2), 0x10 | 9)
    case.write(keymap(1, 0, 0), 0x00 | 0)
    case.install(0, key)
    case.install(1, gcmp_key)
    pn = 1

    # MIC errors in both ciphers and a good frame after each
    frames = []
    for size in (1, 16, 300):
        frames.append(traffic.ccmp(traffic.qos(pn, size, tid=1), key, pn, corrupt_mic=True))
        frames.append(traffic.ccmp(traffic.qos(pn, size, tid=1), key, pn + 1))
        frames.append(traffic.gcmp(traffic.qos(pn, size, tid=1), gcmp_key, pn, key_id=1,
                                   corrupt_mic=True))
        frames.append(traffic.gcmp(traffic.qos(pn, size, tid=1), gcmp_key, pn + 1, key_id=1))
        pn += 2
    case.beats(ampdu(frames))

    # No key: key ID 2 maps to a context never installed, link 1 has no valid entry, key ID 3 none
    case.beats(ampdu([traffic.ccmp(traffic.qos(1, 50, tid=1), key, pn, key_id=2),
                      traffic.ccmp(traffic.qos(2, 50, tid=1), key, pn, key_id=3)]))
    case.beats(ampdu([traffic.ccmp(traffic.qos(3, 50, tid=1), key, pn)]), link=1)
    pn += 1

    # Unsupported: Extended IV clear, and a protected management frame
    beacon = management_frame(13, STATION, ACCESS_POINT, ACCESS_POINT, seq=5,
                              payload=traffic.payload(40))
    protected_action = bytes([beacon[0], beacon[1] | 0x40]) + beacon[2:]
    case.beats(ampdu([traffic.ccmp(traffic.qos(4, 50, tid=1), key, pn, ext_iv=0),
                      add_fcs(protected_action)]))
    pn += 1

    # Receive error on the first beat, a middle beat and the last beat of an MPDU
    for offset in (0, 200, 1540):
        data = ampdu([traffic.ccmp(traffic.qos(5, 1500, tid=1), key, pn)])
        case.beats(data, error_at=offset)
    pn += 1

    # Data lost mid-MPDU: the rest of it is dropped and the search restarts at that beat
    first = ampdu([traffic.ccmp(traffic.qos(6, 40, tid=1), key, pn),
                   traffic.ccmp(traffic.qos(7, 600, tid=1), key, pn + 1)])
    cut = (len(first) - 300) // 8 * 8
    rest = ampdu([traffic.ccmp(traffic.qos(8, 100, tid=1), key, pn + 2),
                  add_fcs(traffic.qos(9, 20, tid=1))])
    case.beats(first[:cut] + rest, lost_at=cut)
    pn += 3

    # Lost data inside a delimiter, and a resynchronization onto a fresh A-MPDU
    second = ampdu([traffic.ccmp(traffic.qos(10, 64, tid=1), key, pn)])
    case.beats(first[:8] + second, lost_at=8, link=2)
    pn += 1
    case.beats(ampdu([traffic.ccmp(traffic.qos(11, 64, tid=1), key, pn)]))
    read_counters(case)


# Block-ack requests, hole timeouts, session ends, duplicates and old frames

def windows(case):
    traffic = Traffic(12)
    key = traffic.key()
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(1, 0, 0), 0x10 | 7)
    case.install(0, key)
    case.write(SESSION0, session_word(1, 0, 10))
    case.write(SESSION0 + 3, session_word(6, 7, 4000))

    def frame(sn, pn=None, size=40, tid=1, **fields):
        return traffic.ccmp(traffic.qos(sn, size, tid=tid, **fields), key, 1000 + sn if pn is None else pn)

    # Duplicates, old frames and a window move by a good frame far ahead
    case.beats(ampdu([frame(12), frame(12), frame(11), frame(4000), frame(10), frame(13)]))
    case.beats(ampdu([frame(15), frame(16), frame(300), frame(173)]))

    # A hole timeout releases SN 300, the only one held. The timer runs only while no
    # traffic is in flight, so that the model knows how often it fires.
    case.write(HOLE_TIMEOUT, 1)
    case.read(HOLE_TIMEOUT)
    case.idle(3000, hole_timeouts=1)
    case.quiesce()
    case.write(HOLE_TIMEOUT, 0)

    # A block-ack request past held frames, then one behind WinStart that changes nothing
    case.beats(ampdu([frame(306), frame(308)]))
    move_window(case, BAR0, 307)
    move_window(case, BAR0, 100)
    case.read(SESSION0)

    # Fragments, group frames and failed frames never enter the session
    case.beats(ampdu([frame(320, more_frag=1), frame(320, pn=1321, frag=1),
                      traffic.ccmp(traffic.qos(330, 40, tid=1, addr1=MULTICAST), key, 1330),
                      frame(340)[:-1] + b"\x00", frame(309)]))
    move_window(case, BAR0, 400)

    # Unprotected frames join session 3 while context 7 has no key, then the session ends
    case.beats(ampdu([add_fcs(traffic.qos(sn, 30, tid=6)) for sn in (4001, 4003, 4000)]), link=1)
    move_window(case, SESSION0 + 3, session_word(6, 7, 0, valid=0))
    case.read(SESSION0 + 3)
    case.beats(ampdu([add_fcs(traffic.qos(4002, 30, tid=6))]), link=1)
    read_counters(case)


# A station's recorded session MPDUs sent again: far behind the window, at WinStart and
# into a free slot, each followed by the genuine MPDUs

class Station:
    """The transmitter of one session. Step k is SN first_sn + k with PN first_pn + k, so
    PNs grow in sequence order as the reorder window releases them."""

    def __init__(self, traffic, session, link, key_id, tid, context, key, first_sn, first_pn):
        self.traffic = traffic
        self.session = session
        self.link = link
        self.key_id = key_id
        self.tid = tid
        self.context = context
        self.key = key
        self.first_sn = first_sn
        self.first_pn = first_pn
        self.recorded = {}
        self.sent = []

    def sn(self, step):
        return (self.first_sn + step) % 4096

    def mpdu(self, step):
        size = self.traffic.random.choice([1, 40, 200, 700, 1500])
        frame = self.traffic.qos(self.sn(step), size, tid=self.tid)
        protect = self.traffic.gcmp if len(self.key) == 32 else self.traffic.ccmp
        return protect(frame, self.key, self.first_pn + step, key_id=self.key_id)

    def send(self, case, steps, replays=(), record=()):
        """One packet of genuine MPDUs by step. A step in replays sends the recorded copy
        instead, and a step in record is kept for later."""
        frames = []
        for step in steps:
            arrival = (case.block.arrival_next + len(frames)) % 65536
            if step in replays:
                frames.append(self.recorded[step])
                self.sent.append((arrival, "replay", step))
            else:
                frames.append(self.mpdu(step))
                self.sent.append((arrival, "genuine", step))
            if step in record:
                self.recorded[step] = frames[-1]
        case.beats(ampdu(frames), link=self.link)

    def bar(self, case, step):
        move_window(case, BAR0 + self.session, self.sn(step))


def check_attacks(case, stations, first):
    """Every genuine MPDU usable and in sequence order, every replay released at once."""
    records = case.block.descriptor_records[first:]
    owner = {arrival: (station, kind, step) for station in stations
             for arrival, kind, step in station.sent}
    assert sorted(d.arrival for d in records) == sorted(owner)
    for station in stations:
        mine = [d for d in records if owner[d.arrival][0] is station]
        replays = 0
        for position, d in enumerate(mine):
            _, kind, step = owner[d.arrival]
            assert d.in_session and d.session == station.session and d.sn == station.sn(step)
            assert not (d.old or d.duplicate or d.flushed)
            if kind == "genuine":
                assert d.usable
            else:
                assert d.verdict & GOOD and d.replay
                assert all(other.arrival < d.arrival for other in mine[:position])
                replays += 1
        genuine = [owner[d.arrival][2] for d in mine if owner[d.arrival][1] == "genuine"]
        assert genuine == sorted(step for _, kind, step in station.sent if kind == "genuine")
        assert replays == 3


def m3(case):
    traffic = Traffic(15)
    ccmp_key = traffic.key()
    gcmp_key = traffic.key(32)
    # The GCMP-256 PNs cross 2^32 between the recorded MPDUs and the replays
    stations = [Station(traffic, 1, 2, 1, 2, 8, ccmp_key, 0, 0x2000),
                Station(traffic, 2, 1, 1, 5, 9, gcmp_key, 2000, 0xFFFF_FF00)]
    for station in stations:
        case.write(keymap(station.link, 0, station.key_id), 0x10 | station.context)
        case.install(station.context, station.key)
        case.write(SESSION0 + station.session, session_word(station.tid, station.context,
                                                            station.first_sn))
    first = len(case.block.descriptor_records)

    # Steps 2, 6 and 9 are recorded on the air
    for station in stations:
        station.send(case, [1, 0, 2, 3, 4, 5, 6, 7, 8, 9], record={2, 6, 9})

    # A block-ack request, then a genuine MPDU 1,498 ahead moves the window to step 2,873
    for station in stations:
        station.bar(case, 1500)
        station.send(case, [1500, 1501])
    for station in stations:
        station.send(case, [3000])
    for station in stations:
        win_start = case.read(SESSION0 + station.session) >> 9
        assert win_start == station.sn(2873)
        station.bar(case, 3000)

    # Step 2 is 2,999 behind WinStart at step 3,001, so d = 1,097 and it looks ahead of the
    # window. Held steps 3,002 and 3,003 would be flushed and the genuine ones after it old.
    for station in stations:
        station.send(case, [3002, 3003, 2, 3001, 3004], replays={2})

    # WinStart comes round to step 4 (SN first_sn + 4 again). Step 6 into its free slot
    # would make the genuine step 6 a duplicate.
    for station in stations:
        station.bar(case, 4100)
    for station in stations:
        station.send(case, [4101, 6, 4102, 4100, 4103], replays={6})

    # Step 9 at WinStart would move the window past the genuine one
    for station in stations:
        station.send(case, [4104, 9, 4105, 4106], replays={9})
    for station in stations:
        win_start = case.read(SESSION0 + station.session) >> 9
        assert win_start == station.sn(4107)
    check_attacks(case, stations, first)
    read_counters(case)


# A hole timeout on each of the four sessions, all held by one context

def every_session_timeout(case):
    traffic = Traffic(16)
    key = traffic.key()
    case.write(keymap(3, 0, 0), 0x10 | 10)
    case.install(10, key)
    for session in range(4):
        case.write(SESSION0 + session, session_word(session + 1, 10, 200))

    # SN 200 never comes, so each session holds SN 201 until its timer fires
    case.beats(ampdu([traffic.ccmp(traffic.qos(201, 40, tid=session + 1), key, 1 + session)
                      for session in range(4)]), link=3)
    case.write(HOLE_TIMEOUT, 1)
    case.idle(3000, hole_timeouts=1)
    case.quiesce()
    case.write(HOLE_TIMEOUT, 0)
    for session in range(4):
        case.read(SESSION0 + session)
    read_counters(case)


# Hole timeouts of the four sessions that fire in one cycle

def timeouts_in_one_cycle(case):
    """Each session holds SN 301 behind a missing SN 300 while HOLE_TIMEOUT is 0, so the
    timers run past the bound unchecked. The write of 1 then fires all four in the same
    cycle, and the engine takes them in session order. A timeout taken from the pending
    set of another session would leave that session holding, with its timer started
    again. HOLE_TIMEOUT is set back to 0 before such a timer could fire a second time, and
    the missing MPDUs then arrive, which must be old in every session."""
    traffic = Traffic(18)
    key = traffic.key()
    case.write(keymap(3, 0, 1), 0x10 | 12)
    case.install(12, key)
    for session in range(4):
        case.write(SESSION0 + session, session_word(session + 1, 12, 300))
    case.beats(ampdu([traffic.ccmp(traffic.qos(301, 40, tid=session + 1), key, 2, key_id=1)
                      for session in range(4)]), link=3)
    case.idle(2000)
    case.write(HOLE_TIMEOUT, 1)
    case.idle(400, hole_timeouts=1)
    case.write(HOLE_TIMEOUT, 0, settle=False)
    first = len(case.block.descriptor_records)
    case.beats(ampdu([traffic.ccmp(traffic.qos(300, 40, tid=session + 1), key, 3, key_id=1)
                      for session in range(4)]), link=3)
    assert all(d.old for d in case.block.descriptor_records[first:])
    for session in range(4):
        case.read(SESSION0 + session)
    read_counters(case)


# The four play in one run. The key map entries and contexts of m3 and windows are
# disjoint, so windows sees only the arrival numbers and counters that m3 leaves behind.
# The timeouts come last and write every session again.

def m3_windows():
    case = CaseWriter("m3_windows", lanes=LANES)
    m3(case)
    windows(case)
    every_session_timeout(case)
    timeouts_in_one_cycle(case)
    return case.finish()


# An AP MLD on three links, whose individually addressed frames carry the MLD
# addresses in their AAD and nonce

CLIENT_MLD = "02:c0:00:00:00:01"
AP_MLD = "02:a0:00:00:00:01"
CLIENT_LINKS = ["02:c1:00:00:00:10", "02:c1:00:00:00:20", "02:c1:00:00:00:30"]
AP_LINKS = ["02:a1:00:00:00:10", "02:a1:00:00:00:20", "02:a1:00:00:00:30"]
LEGACY_AP = "02:1e:00:00:00:01"
DESTINATION = "02:00:00:00:00:d0"
# Address 4's first octet has bit 7 set, where a three-address frame has its A-MSDU bit
BRIDGED_SOURCE = "82:00:00:00:00:5a"


def wait_for(case, counts):
    """Q record for the plaintext beats and descriptors counted earlier, while later
    packets may still be in the block."""
    case.stimulus.append(f"Q {counts[0]:08x} {counts[1]:08x}")


def send_interleaved(case, traffic, units, tags):
    """Each link's units as packets of one to three MPDUs, the link changing at every
    packet while it can. A unit builds its MPDU when its packet goes out, so PNs rise in
    stream order. tags maps each arrival to the unit's tag."""
    position = {link: 0 for link in units}
    previous = None
    while any(position[link] < len(units[link]) for link in units):
        choices = [link for link in units if position[link] < len(units[link]) and link != previous]
        if not choices:
            choices = [previous]
        link = max(choices, key=lambda other: (len(units[other]) - position[other], other))
        take = min(traffic.random.randint(1, 3), len(units[link]) - position[link])
        built = [unit() for unit in units[link][position[link]:position[link] + take]]
        position[link] += take
        send_tagged(case, link, built, tags)
        previous = link


def send_tagged(case, link, built, tags):
    for number, (_, tag) in enumerate(built):
        tags[(case.block.arrival_next + number) % 65536] = tag
    case.beats(ampdu([mpdu for mpdu, _ in built]), link=link)


def relink(mpdu, link):
    """The same protected MPDU retransmitted on another link: that link's addresses in
    Address 1 and 2 (and 3 where it holds the BSSID), Retry set, a new FCS."""
    frame = bytearray(mpdu[:-4])
    frame[1] |= 0x08
    frame[4:10] = bytes.fromhex(CLIENT_LINKS[link].replace(":", ""))
    frame[10:16] = bytes.fromhex(AP_LINKS[link].replace(":", ""))
    ds = frame[1] & 3
    amsdu = frame[0] & 0x8C == 0x88 and frame[30 if ds == 3 else 24] & 0x80
    if ds == 0 or amsdu:
        frame[16:22] = frame[10:16]
    return add_fcs(bytes(frame))


def mld():
    traffic = Traffic(17)
    case = CaseWriter("mld", lanes=LANES)
    pairwise = {0: (traffic.key(), 0), 1: (traffic.key(32), 1)}
    group_keys = [traffic.key(32), traffic.key(), traffic.key(32)]
    legacy_key = traffic.key()
    addresses = {"client": CLIENT_MLD, "ap": AP_MLD}
    pn = {}
    tags = {}
    sent = {}
    serial = iter(range(50, 4096))

    # Reset values, then the association: MLD addresses, marked pairwise keys on every
    # link, one group key per link and a legacy AP's key on link 2
    for address in (OWN_MLD_LO, OWN_MLD_HI, AP_MLD_LO, AP_MLD_HI, CONTEXT0):
        case.read(address)
    for address, data in mld_address_writes(CLIENT_MLD, AP_MLD):
        case.write(address, data)
    for context, (key, key_id) in pairwise.items():
        case.install(context, key, mld=True)
        for link in range(3):
            case.write(keymap(link, 0, key_id), 0x10 | context)
    # Link 2's group key carries the mark, which the host never sets for a group key,
    # so that the group bit alone has to keep its frames on the link addresses
    for link in range(3):
        case.write(keymap(link, 1, 1), 0x10 | (3 + link))
        case.install(3 + link, group_keys[link], start_pn=1000, mld=link == 2)
    case.write(keymap(2, 0, 2), 0x10 | 6)
    case.install(6, legacy_key)
    case.write(SESSION0, session_word(0, 0, 0))
    case.write(SESSION0 + 1, session_word(5, 1, 4090))

    def next_pn(context, tid):
        pn[context, tid] = pn.get((context, tid), 0) + traffic.random.randint(1, 3)
        return pn[context, tid]

    # An A-MSDU carries the BSSID in Address 3 whatever the DS bits
    def header(link, sn, size, tid, ds="from", addr1=None, addr2=None, amsdu=0):
        to_ds, from_ds = {"from": (0, 1), "none": (0, 0), "to": (1, 0), "both": (1, 1)}[ds]
        addr3 = {"from": SOURCE, "none": AP_LINKS[link], "to": DESTINATION, "both": DESTINATION}[ds]
        return data_frame(addr1 or CLIENT_LINKS[link], addr2 or AP_LINKS[link],
                          AP_LINKS[link] if amsdu else addr3,
                          BRIDGED_SOURCE if ds == "both" else None,
                          seq=sn, tid=tid, payload=traffic.payload(size), to_ds=to_ds,
                          from_ds=from_ds, amsdu=amsdu)

    def size():
        return traffic.random.choice([1, 16, 40, 100, 333, 700, 1500])

    # mld None protects with the link addresses
    def protect(context, frame, pn_value, mld):
        key, key_id = pairwise[context]
        build = traffic.gcmp if len(key) == 32 else traffic.ccmp
        return build(frame, key, pn_value, key_id=key_id, mld=mld)

    def current():
        return addresses["client"], addresses["ap"], addresses["ap"]

    def marked(link, context, tid, ds="from", mld=None, kind="marked", amsdu=0,
               link_addressed=False):
        def unit():
            frame = header(link, next(serial), size(), tid, ds, amsdu=amsdu)
            used = None if link_addressed else mld or current()
            mpdu = protect(context, frame, next_pn(context, tid), used)
            sent[kind, link, context, tid, ds, amsdu] = mpdu
            return mpdu, (kind, ds, amsdu)
        return unit

    def session(link, number, sn, step):
        context, tid, first_pn = ((0, 0, 100), (1, 5, 0x1_0000))[number]

        def unit():
            mpdu = protect(context, header(link, sn, size(), tid), first_pn + step, current())
            sent["session", number, sn] = (link, mpdu)
            return mpdu, ("session", number, sn)
        return unit

    def group(link):
        def unit():
            frame = header(link, 7, size(), None, addr1=MULTICAST if link else BROADCAST)
            key = group_keys[link]
            build = traffic.gcmp if len(key) == 32 else traffic.ccmp
            return build(frame, key, 1000 + next_pn(3 + link, 15), key_id=1), ("group", link)
        return unit

    def legacy():
        def unit():
            frame = header(2, 9, size(), 2, addr2=LEGACY_AP)
            return traffic.ccmp(frame, legacy_key, next_pn(6, 2), key_id=2), ("legacy", 2)
        return unit

    def plain(link):
        def unit():
            return add_fcs(header(link, 11, size(), 6)), ("plain", link)
        return unit

    # Every kind of frame on every link. Session 0 (CCMP-128) and session 1 (GCMP-256,
    # wrapping past SN 4,095) spread over the links, held behind their first SN.
    units = {link: [] for link in range(3)}
    for number, sn, step in ([(0, sn, sn) for sn in range(1, 16)]
                             + [(1, (4090 + step) % 4096, step) for step in range(1, 12)]):
        link = traffic.random.randrange(3)
        units[link].append(session(link, number, sn, step))
    for link in range(3):
        units[link] += [marked(link, 0, 1 + link), marked(link, 0, 1 + link, "none"),
                        marked(link, 1, (4, 6, 7)[link]), marked(link, 1, (4, 6, 7)[link], "none"),
                        group(link), group(link), plain(link)]
    units[0] += [marked(0, 0, 3, "both"), marked(0, 1, None), marked(0, 1, 4, amsdu=1)]
    units[1] += [marked(1, 1, 6, "both"), marked(1, 0, 2, "to"), marked(1, 0, 2, "to", amsdu=1)]
    units[2] += [marked(2, 1, 7, "to"), marked(2, 0, 3, "both", amsdu=1), legacy(), legacy(), legacy()]

    # A wrong AP MLD address, and a frame protected with its link addresses as a
    # transmitter without MLD addressing would protect it
    wrong_ap = "02:a0:00:00:00:0f"
    units[1].append(marked(1, 0, 2, mld=(CLIENT_MLD, wrong_ap, wrong_ap), kind="wrong"))
    units[2].append(marked(2, 1, 7, kind="wrong", link_addressed=True))
    for link in range(3):
        traffic.random.shuffle(units[link])
    first = len(case.block.descriptor_records)
    send_interleaved(case, traffic, units, tags)
    assert not any(d.in_session for d in case.block.descriptor_records[first:])

    # Retransmissions on another link. A held session MPDU is a duplicate. The first SNs
    # then release both windows, after which a released one is old, and a frame out of
    # the sessions is a replay.
    link, mpdu = next(sent[key] for key in sorted(k for k in sent if k[0] == "session" and k[1] == 0))
    send_tagged(case, (link + 1) % 3, [(relink(mpdu, (link + 1) % 3), ("duplicate",))], tags)
    send_tagged(case, 2, [session(2, 0, 0, 0)()], tags)
    send_tagged(case, 0, [session(0, 1, 4090, 0)()], tags)
    link, mpdu = sent["session", 1, 4093]
    send_tagged(case, (link + 2) % 3, [(relink(mpdu, (link + 2) % 3), ("old",))], tags)
    mpdu = sent["marked", 0, 0, 1, "from", 0]
    send_tagged(case, 1, [(relink(mpdu, 1), ("replay",))], tags)
    traffic_counts = (case.block.plaintext_beats, len(case.block.descriptors))

    # New MLD addresses in mid-traffic. The stream pauses at a packet boundary once every
    # MPDU of a marked context has its descriptor out, while group, legacy and unprotected
    # MPDUs are still in the block. The rule leaves these alone, and every marked MPDU
    # after the last write's acknowledge takes the new addresses.
    send_interleaved(case, traffic, {0: [group(0), plain(0)], 1: [group(1), group(1)],
                                     2: [legacy(), group(2), legacy()]}, tags)
    wait_for(case, traffic_counts)
    addresses.update(client="02:c0:00:00:00:02", ap="02:a0:00:00:00:02")
    for address, data in mld_address_writes(addresses["client"], addresses["ap"]):
        case.write(address, data, settle=False)
    units = {link: [marked(link, 0, 1 + link), marked(link, 1, (4, 6, 7)[link], "none"),
                    marked(link, link % 2, 1 + link, amsdu=1), group(link)] for link in range(3)}
    for sn in range(16, 24):
        link = traffic.random.randrange(3)
        units[link].append(session(link, 0, sn, sn))
    units[0].append(marked(0, 0, 1, mld=(CLIENT_MLD, AP_MLD, AP_MLD), kind="wrong"))
    units[2].append(legacy())
    send_interleaved(case, traffic, units, tags)
    for address in (OWN_MLD_LO, OWN_MLD_HI, AP_MLD_LO, AP_MLD_HI):
        case.read(address)
    for context in range(7):
        case.read(CONTEXT0 + context)

    # Context 1 installed again without the mark, as for a legacy association, after
    # which its frames keep their link addresses
    gcmp_key = traffic.key(32)
    pairwise[1] = (gcmp_key, 1)
    case.install(1, gcmp_key)
    pn.update({(1, tid): 0 for tid in range(16)})
    units = {link: [marked(link, 1, (4, 6, 7)[link], link_addressed=True)] for link in range(3)}
    units[1].append(marked(1, 1, 6, kind="wrong"))
    send_interleaved(case, traffic, units, tags)
    case.read(CONTEXT0 + 1)
    read_counters(case)

    check_mld(case, tags, first)
    return case.finish()


def check_mld(case, tags, first):
    """The outcome each frame was built for, on the model's descriptors."""
    records = case.block.descriptor_records[first:]
    assert sorted(d.arrival for d in records) == sorted(tags)
    released = {0: [], 1: []}
    for d in records:
        kind = tags[d.arrival][0]
        if kind == "wrong":
            assert d.verdict & MIC_ERROR, d
        elif kind in ("duplicate", "old", "replay"):
            assert d.verdict & GOOD and getattr(d, kind) and d.decrypted, d
        else:
            assert d.usable and not d.flushed, d
        if kind == "session":
            assert d.in_session and d.session == tags[d.arrival][1]
            released[d.session].append(d.sn)
    assert released[0] == list(range(24))
    assert released[1] == [(4090 + step) % 4096 for step in range(12)]
    assert [case.block.reg_read(SESSION0 + number) >> 9 for number in range(2)] == [24, 6]
    kinds = [tag[0] for tag in tags.values()]
    assert case.block.reg_read(CNT_MIC) == kinds.count("wrong") == 4
    assert {"duplicate", "old", "replay", "group", "legacy", "plain"} <= set(kinds)
    shapes = {tag[1:] for tag in tags.values() if tag[0] == "marked"}
    assert {(ds, amsdu) for ds in ("from", "none", "to", "both") for amsdu in (0, 1)} - shapes \
        == {("none", 1)}


# Reset run: a traffic segment, a session segment and a no-key segment

def resets():
    traffic = Traffic(11)
    case = CaseWriter("resets", lanes=LANES)
    key = traffic.key()
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(keymap(1, 0, 0), 0x10 | 0)
    case.install(0, key)
    frames = [traffic.ccmp(traffic.qos(sn, 200 + 80 * sn, tid=1 + sn % 3), key, 1 + sn)
              for sn in range(6)]
    frames.insert(3, add_fcs(traffic.plain(40, 100)))
    case.beats(ampdu(frames))
    case.beats(ampdu([traffic.ccmp(traffic.plain(41, 500), key, 10)]), link=1)
    case.read(CONTEXT0)
    paths = case.finish()

    window = CaseWriter("resets_window", lanes=LANES)
    window.write(keymap(0, 0, 0), 0x10 | 0)
    window.write(SESSION0, session_word(0, 0, 10))
    window.beats(ampdu([add_fcs(traffic.qos(10, 48, tid=0))]))
    paths += window.finish()

    nokey = CaseWriter("resets_nokey", lanes=LANES)
    nokey.write(keymap(0, 0, 0), 0x10 | 0)
    nokey.beats(ampdu([traffic.ccmp(traffic.qos(sn, 100, tid=2), key, 20 + sn) for sn in range(3)]))
    nokey.read(CONTEXT0)
    paths += nokey.finish()

    # Reset sweep: a key install and two short MPDUs for each cipher. The bench resets
    # the core in every cycle of the second MPDU and plays the case again each time.
    sweep = Traffic(12)
    for name, context, size, protect in (("resets_sweep_ccmp", 5, 16, sweep.ccmp),
                                         ("resets_sweep_gcmp", 6, 32, sweep.gcmp)):
        case = CaseWriter(name, lanes=LANES)
        key = sweep.key(size)
        case.write(keymap(0, 0, 0), 0x10 | context)
        case.install(context, key)
        case.beats(ampdu([protect(sweep.qos(0, 24, tid=3), key, 1)]))
        case.quiesce()
        case.beats(ampdu([protect(sweep.qos(1, 24, tid=3), key, 2)]))
        paths += case.finish()
    paths += held_at_reset(traffic)
    paths += held_sweep(traffic)
    paths += cut_packet(Traffic(14))
    paths += bar_race(Traffic(15))
    return paths


def held_at_reset(traffic):
    """Session 0 holds three MPDUs behind a missing SN when the bench resets the core.
    The bench then plays resets_window, whose session start must find the window empty."""
    case = CaseWriter("resets_held", lanes=LANES)
    case.write(keymap(0, 0, 0), 0x10 | 0)
    case.write(SESSION0, session_word(0, 0, 100))
    case.beats(ampdu([add_fcs(traffic.qos(sn, 48, tid=0)) for sn in (101, 102, 103)]))
    case.idle(200)
    return case.finish()


# A protected management frame during an install, and core resets while sessions hold

def protected_action_in_install(case, traffic):
    """A protected Action frame whose CCMP header points at the key map entry of a context
    being installed. It is not an MPDU of that context, so the parser must pass it while
    the install waits for the context's last descriptor, which +install_hold keeps back
    for 500 cycles from the INSTALL write. STATUS is read once the frame's plaintext is out
    (all but its last beat, which may wait behind the held completion), and must still
    show the install. The model finishes every install between calls, so that read gives
    its value here. The idle time lets the first install end before the MPDU of the
    context arrives (see the installs of context 8 in r7)."""
    key = traffic.key()
    case.write(keymap(0, 0, 0), 0x10 | 12)
    case.install(12, key)
    case.idle(150)
    descriptors = len(case.block.descriptors)
    case.beats(ampdu([traffic.ccmp(traffic.qos(40, 16, tid=6), key, 1)]))
    case.write(INSTALL, 12, settle=False)
    action = management_frame(13, STATION, ACCESS_POINT, ACCESS_POINT, seq=61,
                              payload=traffic.payload(40))
    case.beats(ampdu([traffic.ccmp(action, key, 2)]))
    wait_for(case, (case.block.plaintext_beats - 1, descriptors))
    case.read(STATUS, expect=1, settle=False)
    case.quiesce()
    case.idle(150)
    case.read(STATUS)
    case.read(CONTEXT0 + 12)


def held_sweep(traffic):
    """Each of the four sessions holds two MPDUs behind a missing SN, which then arrives.
    The bench resets the core in every cycle from the first beat of these MPDUs to the last
    descriptor. A reset in the cycle in which a session holds or releases one must leave
    its held count at 0, or the next play's session start never finds the window empty
    and the in-sequence MPDUs ahead of the Q record do not come out."""
    case = CaseWriter("resets_sweep_held", lanes=LANES)
    case.write(keymap(0, 0, 0), 0x10 | 7)
    for session in range(4):
        case.write(SESSION0 + session, session_word(session, 7, 100))
    case.beats(ampdu([add_fcs(traffic.qos(100, 8, tid=tid)) for tid in range(4)]))
    case.quiesce()
    frames = []
    for tid in range(4):
        frames += [add_fcs(traffic.qos(sn, 8, tid=tid)) for sn in (102, 103)]
    frames += [add_fcs(traffic.qos(101, 8, tid=tid)) for tid in range(4)]
    case.beats(ampdu(frames))
    return case.finish()


# Tail sweep: CCMP-128 and GCMP-256 payloads of one to four blocks, full and partial,
# played at several receive gap settings by tests/lane_tail/sweep.sh. tail_gaps sends the
# same traffic while the two installs still write the key copies, as the 30% gaps trial
# did; with +gaps=30 +seed=3 its first CCMP-128 job takes 25 cycles.

def tail_sweep(name="tail_sweep", settle=True):
    traffic = Traffic(21)
    case = CaseWriter(name, lanes=LANES)
    ccmp_key = traffic.key()
    gcmp_key = traffic.key(32)
    for link in range(3):
        case.write(keymap(link, 0, 0), 0x10 | 0)
        case.write(keymap(link, 0, 1), 0x10 | 1)
    case.install(0, ccmp_key)
    case.install(1, gcmp_key)
    # Let the installs' key copy writes end before the traffic, so they stall no job here
    if settle:
        case.idle(600)

    sizes = []
    for repeat in range(6):
        for blocks in range(1, 5):
            for gcmp in (False, True):
                size = 16 * blocks if repeat % 2 == 0 else 16 * blocks - traffic.random.randint(1, 15)
                sizes.append((gcmp, size))
    # The first job stays a one-block CCMP-128 MPDU, the shape of the 30% gaps trial
    first = sizes.pop(0)
    traffic.random.shuffle(sizes)
    sizes.insert(0, first)

    pn = 1
    burst = 0
    while sizes:
        count = min(len(sizes), traffic.random.randint(1, 3))
        frames = []
        for gcmp, size in sizes[:count]:
            frame = traffic.qos(pn & 0xFFF, size, tid=burst % 4)
            if gcmp:
                frames.append(traffic.gcmp(frame, gcmp_key, pn, key_id=1))
            else:
                frames.append(traffic.ccmp(frame, ccmp_key, pn))
            pn += 1
        del sizes[:count]
        case.beats(ampdu(frames), link=burst % 3)
        burst += 1
    read_counters(case)
    return case.finish()


# Bad input of the tail monitor's job count: CCMP-128 MPDUs of one to four blocks whose
# stream pauses before the MIC lands, so that no job has its MIC in staging at the start
# and the monitor times none. Beat 5 + 2n ends the first MIC word of an n-block payload
# behind a QoS header, and the parser writes a word once the beat after it is in.

def tail_late_mic():
    traffic = Traffic(22)
    case = CaseWriter("tail_late_mic", lanes=LANES)
    key = traffic.key()
    for link in range(3):
        case.write(keymap(link, 0, 0), 0x10 | 0)
    case.install(0, key)
    case.idle(600)
    pn = 1
    for repeat in range(2):
        for blocks in range(1, 5):
            frame = traffic.qos(pn, 16 * blocks, tid=repeat)
            stall_stream(case, ampdu([traffic.ccmp(frame, key, pn)]), 5 + 2 * blocks, 200)
            case.quiesce()
            pn += 1
    read_counters(case)
    return case.finish()

def cut_packet(traffic):
    """An unprotected MPDU whose payload carries a whole subframe (delimiter, QoS data
    frame and FCS) at a 4-byte boundary of the PSDU. resets_cut is the packet as the link
    sends it, which gives the outer MPDU alone. The bench plays it again with a core reset
    after its first beats and then sends the rest, which the block takes as a packet of
    its own. resets_cut_rest is that rest, in which the scanner finds the subframe."""
    cut_beats = 8
    inner = subframe(add_fcs(data_frame(STATION, ACCESS_POINT, SOURCE, seq=77, tid=6,
                                        payload=traffic.payload(40), from_ds=1)))
    # Delimiter and a 26-byte header ahead of the payload, so the subframe starts at 128
    ahead = traffic.payload(98)
    outer = add_fcs(data_frame(STATION, ACCESS_POINT, SOURCE, seq=76, tid=5,
                               payload=ahead + inner + traffic.payload(300), from_ds=1))
    packet = ampdu([outer])
    assert packet.index(inner) == 128

    whole = CaseWriter("resets_cut", lanes=LANES)
    whole.beats(packet)
    assert [d.sn for d in whole.block.descriptor_records] == [76]
    paths = whole.finish()

    rest = CaseWriter("resets_cut_rest", lanes=LANES)
    rest.beats(packet[8 * cut_beats:])
    assert [(d.sn, d.verdict) for d in rest.block.descriptor_records] == [(77, GOOD)]
    return paths + rest.finish()


def bar_race(traffic):
    """Session 0 starts at SN 100, and SN 100 arrives while BAR0 = 110 is written. If the
    MPDU comes first it leaves in sequence, and if the move comes first it is old.
    resets_bar is the first order and resets_bar_after the second, with the same
    plaintext. The bench plays resets_bar with the write started beside the stream, once
    for each cycle of lead, and holds each play to the orders that the interface allows
    there. SN 110 then finds WinStart at 110 in both."""
    first = add_fcs(data_frame(STATION, ACCESS_POINT, SOURCE, seq=100, tid=2,
                               payload=traffic.payload(40), from_ds=1))
    second = add_fcs(data_frame(STATION, ACCESS_POINT, SOURCE, seq=110, tid=2,
                                payload=traffic.payload(40), from_ds=1))
    paths = []
    outcomes = []
    for name, move_first in (("resets_bar", False), ("resets_bar_after", True)):
        case = CaseWriter(name, lanes=LANES)
        case.write(keymap(0, 0, 0), 0x10 | 3)
        case.write(SESSION0, session_word(2, 3, 100))
        if move_first:
            case.write(BAR0, 110)
        case.beats(ampdu([first]))
        if not move_first:
            case.write(BAR0, 110, settle=False)
        case.quiesce()
        case.beats(ampdu([second]))
        outcomes.append([(d.sn, d.in_session, d.old) for d in case.block.descriptor_records])
        paths += case.finish()
    assert outcomes == [[(100, 1, 0), (110, 1, 0)], [(100, 1, 1), (110, 1, 0)]]
    return paths


# Host requests that wait behind an MPDU on a held plaintext output, session membership of
# unprotected frames, MPDUs cut in their CCMP or GCMP header, the receive error flag on a
# beat without MPDU bytes, and an extension frame. Session MPDUs are CCMP-128 QoS data of
# TID 3 on link 1 under context 4 (key ID 2). Each scenario clears what it holds, so that
# no hole timer of an earlier one can fire in a later one.

class Requests(Traffic):
    """Frames of the requests case. Every agreement takes PNs from a base of its own above
    all earlier ones, and PN = base + SN, so that the window releases rising PNs."""

    def __init__(self, seed):
        super().__init__(seed)
        self.session_key = self.key()
        self.gcmp_key = self.key(32)
        self.base = 0

    def agreement(self):
        self.base += 5000
        return self.base

    def member(self, sn, base):
        return self.ccmp(self.qos(sn, 40, tid=3), self.session_key, base + sn, key_id=2)

    def members(self, sns, base):
        return ampdu([self.member(sn, base) for sn in sns])

    def unprotected(self, sn, tid=3):
        return ampdu([add_fcs(self.qos(sn, 40, tid=tid))])

    def rekey(self, case):
        """The key and starting PN writes of a new key for context 4, ahead of its INSTALL."""
        self.session_key = self.key()
        for address, data in install_writes(4, self.session_key)[:-1]:
            case.write(address, data)


# An MPDU outside every session waits on the held plaintext output. The idle time lets
# the parser allocate it, so that every request written after it waits for it.
REQUEST_ALLOCATE_CYCLES = 100


def hold_ahead(case, traffic, cycles):
    hold_plaintext(case, cycles)
    case.beats(ampdu([add_fcs(traffic.plain(9, 40))]), link=0)
    case.idle(REQUEST_ALLOCATE_CYCLES)


def null_last_beat(case, link, flags=0):
    """Ends the packet just sent with a beat of null bytes (rx_tkeep 0) that carries rx_tlast
    and the given rx_tuser flags. The packet must end at a beat boundary, and the model
    takes it without that beat."""
    fields = case.stimulus.pop().split()
    assert fields[0] == "B" and fields[2] == "ff" and fields[4] == "1"
    case.stimulus.append(" ".join(fields[:4] + ["0"]))
    case.stimulus.append(f"B {0:016x} 00 {link | flags:x} 1")


def request_setup(case, traffic):
    case.write(keymap(1, 0, 2), 0x10 | 4)
    case.write(keymap(2, 0, 1), 0x10 | 6)
    case.install(4, traffic.session_key)
    case.install(6, traffic.gcmp_key)


def second_bar(case, traffic):
    """BAR1 = 100 and then BAR1 = 40 wait behind the MPDU ahead. The first flushes SN 5
    and 6, the second lies behind the new WinStart and changes nothing, so SN 60 is old."""
    base = traffic.agreement()
    case.write(SESSION0 + 1, session_word(3, 4, 0))
    case.beats(traffic.members([5, 6], base), link=1)
    case.quiesce()
    hold_ahead(case, traffic, 600)
    case.write(BAR0 + 1, 100, settle=False)
    case.write(BAR0 + 1, 40, settle=False)
    case.quiesce()
    assert case.read(SESSION0 + 1) >> 9 == 100
    first = len(case.block.descriptor_records)
    case.beats(traffic.members([60], base), link=1)
    assert [(d.sn, d.old) for d in case.block.descriptor_records[first:]] == [(60, 1)]


def second_session_start(case, traffic):
    """Two starts of session 1 wait behind the MPDU ahead, with an unprotected SN 100
    between them. The first start (context 13, which has no key) takes it at WinStart."""
    case.write(keymap(1, 0, 0), 0x10 | 13)
    hold_ahead(case, traffic, 600)
    case.write(SESSION0 + 1, session_word(3, 13, 100), settle=False)
    first = len(case.block.descriptor_records)
    case.beats(traffic.unprotected(100), link=1)
    case.idle(REQUEST_ALLOCATE_CYCLES)
    case.write(SESSION0 + 1, session_word(3, 13, 500), settle=False)
    case.quiesce()
    assert [(d.sn, d.in_session) for d in case.block.descriptor_records[first:]] == [(100, 1)]
    case.read(SESSION0 + 1)
    case.write(SESSION0 + 1, session_word(3, 13, 500, valid=0))


def bar_then_restart(case, traffic):
    """BAR0 = 104, then a restart at WinStart 101, both behind the MPDU ahead. The BAR
    flushes SN 102 and 103, the restart SN 106, and SN 101 of the new agreement is in
    sequence."""
    base = traffic.agreement()
    case.write(SESSION0, session_word(3, 4, 100))
    case.beats(traffic.members([102, 103, 106], base), link=1)
    case.quiesce()
    hold_ahead(case, traffic, 600)
    case.write(BAR0, 104, settle=False)
    case.write(SESSION0, session_word(3, 4, 101), settle=False)
    first = len(case.block.descriptor_records)
    case.beats(traffic.members([101], traffic.agreement()), link=1)
    case.quiesce()
    assert [(d.sn, d.flushed, d.old) for d in case.block.descriptor_records[first - 3:]] == \
        [(102, 1, 0), (103, 1, 0), (106, 1, 0), (101, 0, 0)]
    case.read(SESSION0)


def install_then_bar(case, traffic):
    """INSTALL of context 4 and then BAR0 = 201 behind the MPDU ahead. The install's flush
    comes first and releases every held MPDU flushed, and the BAR is then behind WinStart."""
    base = traffic.agreement()
    case.write(SESSION0, session_word(3, 4, 200))
    case.beats(traffic.members([201, 202, 204], base), link=1)
    case.quiesce()
    for address, data in install_writes(4, traffic.session_key)[:-1]:
        case.write(address, data)
    hold_ahead(case, traffic, 600)
    case.write(INSTALL, 4, settle=False)
    case.write(BAR0, 201, settle=False)
    case.quiesce()
    assert [(d.sn, d.flushed) for d in case.block.descriptor_records[-3:]] == \
        [(201, 1), (202, 1), (204, 1)]
    case.read(SESSION0)


def bar_then_session_end(case, traffic):
    """BAR0 = 301 and then the end of session 0 behind the MPDU ahead. The BAR releases
    SN 301 and 302 in sequence, and the end flushes SN 304."""
    base = traffic.agreement()
    case.write(SESSION0, session_word(3, 4, 300))
    case.beats(traffic.members([301, 302, 304], base), link=1)
    case.quiesce()
    hold_ahead(case, traffic, 600)
    case.write(BAR0, 301, settle=False)
    case.write(SESSION0, session_word(3, 4, 300, valid=0), settle=False)
    case.quiesce()
    assert [(d.sn, d.flushed) for d in case.block.descriptor_records[-3:]] == \
        [(301, 0), (302, 0), (304, 1)]
    case.read(SESSION0)


# Hole timeouts against requests that wait. HOLE_TIMEOUT = 2 fires 2,048 cycles after a
# hold with no release, and each scenario places its timer against the held output.

def install_before_timeout(case, traffic):
    """Session 0 holds SN 402 and 403. An INSTALL of context 4 written 300 cycles into the
    hold waits behind the MPDU ahead while the hole timer fires. The install came first,
    so both leave flushed."""
    base = traffic.agreement()
    case.write(SESSION0, session_word(3, 4, 400))
    for address, data in install_writes(4, traffic.session_key)[:-1]:
        case.write(address, data)
    case.write(HOLE_TIMEOUT, 2)
    case.beats(traffic.members([402, 403], base), link=1)
    case.quiesce()
    hold_ahead(case, traffic, 2600)
    case.idle(200)
    case.write(INSTALL, 4, settle=False)
    case.quiesce()
    assert [(d.sn, d.flushed) for d in case.block.descriptor_records[-2:]] == [(402, 1), (403, 1)]


def bar_after_timeout(case, traffic):
    """Session 0 holds SN 602, and its hole timer fires behind the MPDU ahead. BAR0 = 603,
    written 250 cycles later, comes after the timeout, which releases SN 602 in sequence,
    and then changes nothing."""
    base = traffic.agreement()
    case.write(SESSION0, session_word(3, 4, 600))
    case.beats(traffic.members([602], base), link=1)
    case.quiesce()
    hold_ahead(case, traffic, 3000)
    case.idle(2200, hole_timeouts=1)
    case.write(BAR0, 603, settle=False)
    case.quiesce()
    assert [(d.sn, d.flushed) for d in case.block.descriptor_records[-1:]] == [(602, 0)]
    case.read(SESSION0)


def timeout_behind_restart(case, traffic):
    """Session 0 holds SN 702. 1,400 cycles later a restart at WinStart 1000 waits behind
    the MPDU ahead, SN 1001 and 1002 of the new agreement arrive, and the old hole timer
    fires 650 cycles later. The restart's flush of SN 702 restarts the timer, so the new
    window holds SN 1001 and 1002 until SN 1000 arrives, 400 cycles after the output
    opens."""
    base = traffic.agreement()
    case.write(SESSION0, session_word(3, 4, 700))
    case.beats(traffic.members([702], base), link=1)
    case.quiesce()
    case.idle(1400)
    hold_ahead(case, traffic, 1450)
    case.write(SESSION0, session_word(3, 4, 1000), settle=False)
    base = traffic.agreement()
    first = len(case.block.descriptor_records)
    case.beats(traffic.members([1001, 1002], base), link=1)
    case.idle(1700)
    case.beats(traffic.members([1000], base), link=1)
    case.quiesce()
    assert [(d.sn, d.flushed, d.old) for d in case.block.descriptor_records[first - 1:]] == \
        [(702, 1, 0), (1000, 0, 0), (1001, 0, 0), (1002, 0, 0)]
    case.read(SESSION0)


def timeout_behind_bar(case, traffic):
    """Session 0 holds SN 1102 and 1104. BAR0 = 1102 waits behind the MPDU ahead while the
    timer of the hole at 1100 fires. The BAR's release of SN 1102 restarts the timer, so
    SN 1104 stays held until SN 1103 arrives, 400 cycles after the output opens."""
    base = traffic.agreement()
    case.write(SESSION0, session_word(3, 4, 1100))
    case.beats(traffic.members([1102, 1104], base), link=1)
    case.quiesce()
    case.idle(1500)
    hold_ahead(case, traffic, 800)
    case.write(BAR0, 1102, settle=False)
    case.idle(1050)
    first = len(case.block.descriptor_records)
    case.beats(traffic.members([1103], base), link=1)
    case.quiesce()
    assert [(d.sn, d.old) for d in case.block.descriptor_records[first - 1:]] == \
        [(1102, 0), (1103, 0), (1104, 0)]
    case.read(SESSION0)
    case.write(HOLE_TIMEOUT, 0)


def unprotected_in_install(case, traffic, ahead_of_install):
    """An unprotected QoS data frame of session 0's TID, on a link whose entry {link, 0, 0}
    names context 4, completes while an install of context 4 waits for SN 1201. The
    context has a key before and after the install, so the frame leaves at once outside
    the session, and SN 1202 under the new key, which the parser holds until the install
    ends, is in sequence. The frame arrives after the INSTALL write, or ahead of it."""
    start = 1200 if not ahead_of_install else 1300
    base = traffic.agreement()
    case.write(keymap(1, 0, 0), 0x10 | 4)
    case.write(SESSION0, session_word(3, 4, start))
    case.beats(traffic.members([start], base), link=1)
    case.quiesce()
    waiting = traffic.members([start + 1], base)
    traffic.rekey(case)
    hold_plaintext(case, 600)
    first = len(case.block.descriptor_records)
    case.beats(waiting, link=1)
    if ahead_of_install:
        case.beats(traffic.unprotected(start + 1000), link=1)
    case.idle(REQUEST_ALLOCATE_CYCLES)
    case.write(INSTALL, 4, settle=False)
    if not ahead_of_install:
        case.beats(traffic.unprotected(start + 1000), link=1)
    case.beats(traffic.members([start + 2], traffic.agreement()), link=1)
    case.quiesce()
    assert [(d.sn, d.in_session, d.old) for d in case.block.descriptor_records[first:]] == \
        [(start + 1, 1, 0), (start + 1000, 0, 0), (start + 2, 1, 0)]
    case.read(SESSION0)


def unprotected_after_install(case, traffic):
    unprotected_in_install(case, traffic, False)


def unprotected_ahead_of_install(case, traffic):
    unprotected_in_install(case, traffic, True)


def keymap_entry_not_valid(case, traffic):
    """No valid entry {link, 0, 0} on links 0 and 1, the entry of link 1 naming context 5.
    Sessions 0 (TID 2, context 0) and 1 (TID 3, context 5) take neither unprotected frame,
    although neither context has a key."""
    case.write(SESSION0, session_word(3, 4, 1300, valid=0))
    case.write(keymap(0, 0, 0), 0)
    case.write(keymap(1, 0, 0), 0x05)
    case.write(SESSION0, session_word(2, 0, 100))
    case.write(SESSION0 + 1, session_word(3, 5, 100))
    first = len(case.block.descriptor_records)
    case.beats(traffic.unprotected(105, tid=2), link=0)
    case.beats(traffic.unprotected(106, tid=3), link=1)
    assert [(d.sn, d.in_session) for d in case.block.descriptor_records[first:]] == [(105, 0), (106, 0)]
    case.read(SESSION0)
    case.read(SESSION0 + 1)
    case.write(SESSION0, session_word(2, 0, 100, valid=0))
    case.write(SESSION0 + 1, session_word(3, 5, 100, valid=0))


def cut_in_security_header(case, traffic):
    """Protected data frames cut inside the word that holds the last byte of their CCMP or
    GCMP header: a 24-byte MAC header (81 bytes announced) cut after 26 and 28 bytes, and
    after 24 bytes with a last beat of null bytes, then cut there by the lost-data flag
    with the next subframe in the flagged beat, and a GCMP-256 QoS data frame cut after
    33 bytes. A padding delimiter puts each MPDU at byte 8 of its packet. None is
    decrypted, and each has aborted alone."""
    frame = traffic.ccmp(traffic.plain(30, 37), traffic.session_key, traffic.agreement(), key_id=2)
    assert len(frame) == 81
    packet = ampdu([Raw(delimiter(0)), frame])
    first = len(case.block.descriptor_records)
    case.beats(packet[:8 + 26], link=1)
    case.beats(packet[:8 + 28], link=1)
    case.beats(packet[:8 + 24], link=1)
    null_last_beat(case, 1)
    case.beats(packet[:8 + 24] + ampdu([add_fcs(traffic.plain(31, 20))]), link=1, lost_at=8 + 24)
    gcmp = traffic.gcmp(traffic.qos(32, 40, tid=5), traffic.gcmp_key, 1, key_id=1)
    case.beats(ampdu([Raw(delimiter(0)), gcmp])[:8 + 33], link=2)
    verdicts = [(d.decrypted, d.verdict, d.length) for d in case.block.descriptor_records[first:]]
    assert verdicts == [(0, 0x08, 77)] * 4 + [(0, 0x01, 44), (0, 0x08, len(gcmp) - 4)]


def flag_without_bytes(case, traffic):
    """The receive error flag on a last beat that holds only the delimiter of a 90-byte
    MPDU behind a 44-byte one, and on a last beat of null bytes after the first 44 bytes
    of a 60-byte MPDU. No MPDU has a byte in the flagged beat, so the cut ones are
    aborted alone, and CNT_FCS stays."""
    short = add_fcs(traffic.plain(40, 16))
    assert len(short) == 44
    packet = ampdu([short]) + delimiter(90)
    case.beats(packet, link=0, error_at=len(packet) - 1)
    longer = add_fcs(traffic.plain(41, 32))
    assert len(longer) == 60
    case.beats(ampdu([longer])[:48], link=0)
    null_last_beat(case, 0, flags=4)
    assert [d.verdict for d in case.block.descriptor_records[-3:]] == [0x01, 0x08, 0x08]
    case.read(CNT_FCS)


def extension_frame(case, traffic):
    """An extension frame (type 3, subtype 12) with 0x7f74 where Sequence Control would be.
    Its descriptor has sn and fragment 0."""
    frame = (frame_control(3, 12) + bytes(2) + bytes.fromhex("020000000001" "0200000000aa" "0200000000aa")
             + bytes([0x74, 0x7f]) + traffic.payload(36))
    case.beats(ampdu([add_fcs(frame)]), link=2)
    d = case.block.descriptor_records[-1]
    assert (d.type, d.sn, d.fragment, d.length) == (3, 0, 0, 60)


def release_first_beat(case, beats_before, descriptors_before, cycles):
    """Opens the held plaintext stream until the first beat of the MPDU just sent has been
    accepted, then holds it again for that many cycles. A second beat may slip out with
    the first, since the bench sets the hold in the same time step as it sees the beat."""
    hold_plaintext(case, 0)
    case.stimulus.append(f"Q {beats_before + 1:08x} {descriptors_before:08x}")
    hold_plaintext(case, cycles)


def unprotected_ahead_of_first_install(case, traffic, session, context, link, key_id, start,
                                       gcmp, release_after):
    """Session on TID 3 of a context with no key, which entries {link, 0, 0} and {link, 0,
    key_id} name. An unprotected SN start leaves in session at d = 0. Unprotected SN start
    + 1 (86 bytes) then has its first plaintext beat accepted before the key writes and
    the first INSTALL of the context, so it comes before the install and belongs to the
    session, although the output holds its other beats until release_after cycles after
    the INSTALL write's reg_ack. It leaves in sequence, and SN start + 2 under the new key
    follows it in sequence."""
    key = traffic.key(32 if gcmp else 16)
    case.write(keymap(link, 0, 0), 0x10 | context)
    case.write(keymap(link, 0, key_id), 0x10 | context)
    case.write(SESSION0 + session, session_word(3, context, start))
    first = len(case.block.descriptor_records)
    case.beats(traffic.unprotected(start), link=link)
    assert [(d.sn, d.in_session, d.session) for d in case.block.descriptor_records[first:]] == \
        [(start, 1, session)]
    assert case.read(SESSION0 + session) >> 9 == (start + 1) % 4096

    hold_plaintext(case, 3000)
    beats_before = case.block.plaintext_beats
    descriptors_before = len(case.block.descriptors)
    waiting = add_fcs(traffic.qos(start + 1, 56, tid=3))
    assert len(waiting) == 86
    case.beats(ampdu([waiting]), link=link)
    case.idle(REQUEST_ALLOCATE_CYCLES)
    release_first_beat(case, beats_before, descriptors_before, 3000)
    case.idle(100)
    for address, data in install_writes(context, key):
        case.write(address, data, settle=False)
    hold_plaintext(case, release_after)
    case.quiesce()
    d = case.block.descriptor_records[-1]
    assert (d.sn, d.in_session, d.session, d.flushed, d.old) == (start + 1, 1, session, 0, 0)
    assert case.read(SESSION0 + session) >> 9 == (start + 2) % 4096

    # The install may outlast the plaintext hold, so STATUS is read well after it
    case.idle(600)
    assert case.read(STATUS) == 0
    protect = traffic.gcmp if gcmp else traffic.ccmp
    case.beats(ampdu([protect(traffic.qos(start + 2, 40, tid=3), key, 1, key_id=key_id)]), link=link)
    d = case.block.descriptor_records[-1]
    assert (d.sn, d.in_session, d.session, d.decrypted, d.verdict) == \
        (start + 2, 1, session, 1, GOOD | (GCMP if gcmp else 0))
    assert case.read(SESSION0 + session) >> 9 == (start + 3) % 4096
    case.write(SESSION0 + session, session_word(3, context, start, valid=0))


def completion_in_first_install(case, traffic):
    """Context 5 on link 1 (key ID 2), session 0 from WinStart 100, CCMP-128. The output
    opens about 20 cycles after the INSTALL write's reg_ack, and SN 101 completes while the
    install still runs."""
    unprotected_ahead_of_first_install(case, traffic, 0, 5, 1, 2, 100, False, 20)
    case.write(keymap(1, 0, 2), 0x10 | 4)


def completion_after_first_install(case, traffic):
    """Context 7 on link 2 (key ID 3), session 2 from WinStart 1100, GCMP-256. SN 1101
    leaves 2,000 cycles after the INSTALL write's reg_ack, long after the install ended."""
    unprotected_ahead_of_first_install(case, traffic, 2, 7, 2, 3, 1100, True, 2000)


def padded(mpdu, fill=0xA5):
    """A subframe whose pad bytes are not zero, so that no byte past the MPDU reads 0 by chance."""
    data = delimiter(len(mpdu)) + mpdu
    return Raw(data + bytes([fill]) * (-len(data) % 4))


def header_on_fcs(case, traffic):
    """Unprotected QoS data MPDUs shorter than their MAC header, with good FCSs, on link 0
    (no valid entry {0, 0, 0}, so outside every session). A header field on the FCS takes
    the FCS bytes, and one past the last byte reads 0, whatever the pad bytes hold: 28
    bytes (TID on FCS byte 0), 25 bytes (Sequence Control and TID on the FCS), 23 bytes
    (Sequence Control across the last byte, no TID) and a four-address MPDU of 31 bytes
    (TID on FCS byte 3)."""
    header = traffic.qos(0x5A7, 0, tid=3)
    four_address = data_frame(STATION, ACCESS_POINT, SOURCE, ACCESS_POINT, seq=0x6B8, tid=3,
                              to_ds=1, from_ds=1)
    mpdus = [add_fcs(header[:24]), add_fcs(header[:21]), add_fcs(header[:19]),
             add_fcs(four_address[:27])]
    first = len(case.block.descriptor_records)
    case.beats(ampdu([padded(m) for m in mpdus] + [add_fcs(traffic.qos(0x5A8, 20, tid=3))]), link=0)
    fields = [(d.sn, d.fragment, d.tid, d.verdict, d.length)
              for d in case.block.descriptor_records[first:first + 4]]
    m28, m25, m23, m31 = mpdus
    assert fields == [(0x5A7, 0, m28[24] & 0xF, GOOD, 24),
                      (int.from_bytes(m25[22:24], "little") >> 4, m25[22] & 0xF, m25[24] & 0xF, GOOD, 21),
                      (m23[22] >> 4, m23[22] & 0xF, 0, GOOD, 19),
                      (0x6B8, 0, m31[30] & 0xF, GOOD, 27)]
    assert all(d.in_session == 0 for d in case.block.descriptor_records[first:])


REQUEST_SCENARIOS = (second_bar, second_session_start, bar_then_restart, install_then_bar,
                     bar_then_session_end, install_before_timeout, bar_after_timeout,
                     timeout_behind_restart, timeout_behind_bar, unprotected_after_install,
                     unprotected_ahead_of_install, keymap_entry_not_valid,
                     cut_in_security_header, flag_without_bytes, extension_frame,
                     completion_in_first_install, completion_after_first_install,
                     header_on_fcs)


def requests(alone=None, directory=None):
    """The requests case, or with alone the set-up and that one scenario."""
    traffic = Requests(24)
    case = CaseWriter("requests", lanes=LANES, directory=directory)
    request_setup(case, traffic)
    for scenario in REQUEST_SCENARIOS:
        if alone is None or scenario.__name__ == alone:
            scenario(case, traffic)
    read_counters(case)
    return case.finish()


# Lane-level tail test: key copy rows, staging words and jobs for one lane

def lane_tail():
    traffic = Traffic(13)
    key = traffic.key()
    lines = [f"K {row:02x} {value:032x}" for row, value in enumerate(key_copy_rows(key), start=16 * 2)]
    jobs = [(0x010, 1500, 0, False, None), (0x7fe, 20, 1, False, None), (0x300, 100, 2, True, None),
            (0x400, 1500, 3, True, None), (0x100, 17, 4, False, None)]
    # One-block jobs, each with one key copy write placed from five cycles before the
    # request of its block to 26 after it, behind one without a write
    writes = [None] + [f"W {offset & 0xFF:02x}" for offset in range(-5, 27)]
    # Then bursts of one to four consecutive writes, the last from 12 cycles before the
    # reference job's start to 24 after it, across both ends of the window
    writes += [f"B {offset & 0xFF:02x} {count:x}" for count in range(1, 5) for offset in range(-12, 25)]
    jobs += [(0x500 + 4 * i, 16, (5 + i) % 16, False, record) for i, record in enumerate(writes)]
    for payload_ptr, size, tag, bad_mic, record in jobs:
        frame = traffic.qos(tag, size, tid=tag % 8)
        protected = protect_ccmp(frame, key, 0x10000 + tag, corrupt_mic=bad_mic)
        header = protected[:26]
        pn = 0x10000 + tag
        ciphertext = protected[26 + 8:-8]
        mic = protected[-8:]
        plaintext = frame[26:]
        nonce = ccmp_nonce(header, pn)
        aad = build_aad(header)
        region = ciphertext + bytes(-len(ciphertext) % 16)
        expected = plaintext + bytes(-len(plaintext) % 16)
        words = len(region) // 8
        for i in range(words):
            address = (payload_ptr + i) % 2048
            lines.append(f"S {address:03x} {int.from_bytes(region[8 * i:8 * i + 8], 'little'):016x}")
            lines.append(f"X {address:03x} {int.from_bytes(expected[8 * i:8 * i + 8], 'little'):016x}")
        mic_block = mic + bytes(8)
        for i in range(2):
            address = (payload_ptr + words + i) % 2048
            lines.append(f"S {address:03x} {int.from_bytes(mic_block[8 * i:8 * i + 8], 'little'):016x}")
        if record is not None:
            lines.append(record)
        lines.append(f"J {tag:x} {payload_ptr:03x} {size:04x} 2 {int.from_bytes(nonce, 'little'):026x} "
                     f"{int.from_bytes(aad, 'little'):060x} {len(aad):02x} {int(not bad_mic):x}")
    lines.append("E")
    path = CASES / "lane_tail.lane"
    path.write_text("".join(line + "\n" for line in lines))
    return [path]


GENERATORS = {
    "workload": workload, "vectors_r8": vectors_r8, "mixed": mixed, "r4": r4, "r5": r5,
    "r6": r6, "r7": r7, "order": order, "m3_windows": m3_windows,
    "interleave": interleave, "mld": mld, "resets": resets, "lane_tail": lane_tail,
    "tail_sweep": tail_sweep, "tail_gaps": lambda: tail_sweep("tail_gaps", settle=False),
    "tail_late_mic": tail_late_mic, "requests": requests,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--alone", metavar="SCENARIO",
                        help="write the requests case with its set-up and this scenario only")
    parser.add_argument("--directory", help="folder for the case written with --alone")
    arguments = parser.parse_args()
    if arguments.alone:
        if arguments.alone not in {scenario.__name__ for scenario in REQUEST_SCENARIOS}:
            parser.error(f"no requests scenario {arguments.alone}")
        if not arguments.directory:
            parser.error("--alone needs --directory, so that tests/cases keeps the whole case")
        paths = requests(arguments.alone, arguments.directory)
        print(f"requests ({arguments.alone} alone): {', '.join(str(path) for path in paths)}")
        return
    names = arguments.names or list(GENERATORS)
    failed = []
    for name in names:
        try:
            paths = GENERATORS[name]()
        except Exception as error:  # report every case that could not be written
            failed.append(name)
            print(f"{name}: FAILED: {error!r}")
            continue
        size = sum(path.stat().st_size for path in paths)
        print(f"{name}: {', '.join(path.name for path in paths)} ({size // 1024} KB)")
    if failed:
        print(f"cases not written: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
