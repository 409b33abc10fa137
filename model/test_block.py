from model.block import (ABORTED, BAR0, CAPABILITY, CNT_FCS, CNT_GOOD, CNT_LENGTH, CNT_MPDU,
                         CNT_REPLAY, CNT_WINDOW, CONTEXT0, FCS_ERROR, GCMP, GOOD, HOLE_TIMEOUT,
                         KEYMAP0, LENGTH_ERROR, MIC_ERROR, NO_KEY, SESSION0, UNSUPPORTED, Block,
                         decode_descriptor)
from model.framing import (Raw, add_fcs, ack_frame, ampdu, data_frame, delimiter,
                           management_frame, protect_ccmp, protect_gcmp)

AP = "02:00:00:00:00:0a"
STA = "02:00:00:00:00:01"
TK = bytes(range(16))
GTK = bytes(range(100, 132))


def make_block(session_start=None, tid=0):
    """Context 2 holds a CCMP-128 key for link 0, key ID 0; session 0 on TID tid if asked."""
    block = Block()
    block.install_key(2, TK)
    block.reg_write(KEYMAP0 + 0, 0x10 | 2)
    if session_start is not None:
        block.reg_write(SESSION0, 1 | tid << 1 | 2 << 5 | session_start << 9)
    return block


def mpdu(sn, pn, tid=0, payload=b"hello world, this is plaintext", key=TK, **fields):
    frame = data_frame(STA, AP, AP, seq=sn, tid=tid, payload=payload, **fields)
    return add_fcs(protect_ccmp(frame, key, pn))


def released(block):
    return [(d.sn, d.flushed, d.duplicate, d.old, d.replay) for d in block.descriptor_records]


# reorder

def test_reorder_holds_and_releases_in_order(expect):
    block = make_block(session_start=10)
    block.receive(ampdu([mpdu(12, 3), mpdu(11, 2)]))
    assert block.descriptors == []
    block.receive(ampdu([mpdu(10, 1)]))
    assert [d.sn for d in block.descriptor_records] == expect([10, 11, 12])
    assert [p.verdict for p in block.plaintext] == [GOOD] * 3
    assert block.reg_read(SESSION0) >> 9 == 13


def test_duplicate_and_old(expect):
    block = make_block(session_start=10)
    block.receive(ampdu([mpdu(12, 3), mpdu(12, 3), mpdu(10, 1), mpdu(9, 4)]))
    assert released(block) == expect([(12, 0, 1, 0, 0), (10, 0, 0, 0, 0), (9, 0, 0, 1, 0)])
    assert block.reg_read(CNT_WINDOW) == 2


def test_beyond_window_flushes(expect):
    block = make_block(session_start=0)
    block.receive(ampdu([mpdu(2, 1), mpdu(5, 2), mpdu(130, 3)]))
    # WinStart moves to 3: SN 2 leaves flushed, then 5 waits until 130's window holds it
    assert released(block) == expect([(2, 1, 0, 0, 0)])
    block.receive(ampdu([mpdu(134, 4)]))
    assert [d[:2] for d in released(block)] == [(2, 1), (5, 1)]
    assert block.reg_read(SESSION0) >> 9 == 7


def test_window_wraps_modulo_4096(expect):
    block = make_block(session_start=4090)
    block.receive(ampdu([mpdu(1, 2), mpdu(4090, 1)]))
    assert [d.sn for d in block.descriptor_records] == expect([4090])
    # (2044 - 4091) mod 4096 = 2049 is behind the window
    block.receive(ampdu([mpdu(2044, 3)]))
    assert [(d.sn, d.old) for d in block.descriptor_records] == [(4090, 0), (2044, 1)]


def test_bar_and_hole_timeout(expect):
    block = make_block(session_start=0)
    block.receive(ampdu([mpdu(3, 3), mpdu(5, 5), mpdu(6, 6)]))
    block.fire_hole_timeouts()
    assert block.descriptors == []
    block.reg_write(HOLE_TIMEOUT, 1)
    block.fire_hole_timeouts()
    assert released(block) == [(3, 0, 0, 0, 0)]
    block.reg_write(BAR0, 5)
    assert released(block)[1:] == expect([(5, 0, 0, 0, 0), (6, 0, 0, 0, 0)])
    block.receive(ampdu([mpdu(9, 9)]))
    block.reg_write(BAR0, 100)
    assert released(block)[-1] == (9, 1, 0, 0, 0)


def test_session_end_and_install_flush(expect):
    block = make_block(session_start=0)
    block.receive(ampdu([mpdu(4, 4)]))
    block.reg_write(SESSION0, 0)
    assert released(block) == expect([(4, 1, 0, 0, 0)])
    block.reg_write(SESSION0, 1 | 2 << 5)
    block.receive(ampdu([mpdu(7, 7)]))
    block.install_key(2, TK, start_pn=0)
    assert released(block)[-1] == (7, 1, 0, 0, 0)


def test_failed_session_mpdu_skips_window(expect):
    block = make_block(session_start=0)
    bad = bytearray(mpdu(1, 1))
    bad[40] ^= 1
    block.receive(ampdu([bytes(bad), mpdu(0, 2)]))
    records = block.descriptor_records
    assert [(d.sn, d.in_session) for d in records] == expect([(1, 0), (0, 1)])
    assert records[0].verdict == FCS_ERROR | MIC_ERROR
    assert block.reg_read(SESSION0) >> 9 == 1


# replay

def test_replay_rule(expect):
    block = make_block()
    block.receive(ampdu([mpdu(1, 5), mpdu(2, 5), mpdu(3, 4), mpdu(4, 6, tid=1), mpdu(5, 5, tid=2)]))
    assert [d.replay for d in block.descriptor_records] == expect([0, 1, 1, 0, 0])
    assert block.reg_read(CNT_REPLAY) == 2
    assert block.reg_read(CNT_GOOD) == 3


def test_bad_fcs_writes_no_counter(expect):
    block = make_block()
    bad = bytearray(mpdu(1, 1000))
    bad[-1] ^= 0xFF
    block.receive(ampdu([bytes(bad), mpdu(1, 1000)]))
    records = block.descriptor_records
    assert records[0].verdict == FCS_ERROR
    assert records[1].replay == expect(0)
    assert block.reg_read(CNT_FCS) == 1


def test_group_key_start_pn(expect):
    block = make_block()
    block.install_key(5, GTK, start_pn=1000)
    block.reg_write(KEYMAP0 + (0 << 3 | 1 << 2 | 1), 0x10 | 5)
    frames = []
    for pn in (500, 1000, 1001):
        frame = data_frame("ff:ff:ff:ff:ff:ff", AP, AP, seq=pn, payload=b"broadcast")
        frames.append(add_fcs(protect_gcmp(frame, GTK, pn, key_id=1)))
    block.receive(ampdu(frames))
    records = block.descriptor_records
    assert [d.replay for d in records] == expect([1, 1, 0])
    assert all(d.verdict == GOOD | GCMP and d.group and d.context == 5 for d in records)
    assert block.reg_read(CONTEXT0 + 5) == 3


# early replay check

def far_window(block, win_start):
    """Block-ack requests that take session 0's WinStart round to win_start, each under 2,048 ahead."""
    while True:
        current = block.reg_read(SESSION0) >> 9
        step = (win_start - current) % 4096
        if step == 0:
            return
        block.reg_write(BAR0, (current + min(step, 2000)) % 4096)


def test_early_check_stops_far_replay_moving_window(expect):
    block = make_block(session_start=0)
    recorded = mpdu(2, 102)
    block.receive(ampdu([mpdu(0, 100), mpdu(1, 101), recorded, mpdu(3, 103)]))
    far_window(block, 3000)
    block.receive(ampdu([mpdu(3001, 201), mpdu(3002, 202)]))
    # (2 - 3000) mod 4096 = 1098 would move WinStart to 3971 and flush 3001 and 3002
    block.receive(ampdu([recorded]))
    assert released(block)[-1] == expect((2, 0, 0, 0, 1))
    block.receive(ampdu([mpdu(3000, 200), mpdu(3003, 203)]))
    assert released(block)[4:] == [(2, 0, 0, 0, 1), (3000, 0, 0, 0, 0), (3001, 0, 0, 0, 0),
                                   (3002, 0, 0, 0, 0), (3003, 0, 0, 0, 0)]
    assert block.descriptor_records[4].in_session == 1
    assert block.reg_read(SESSION0) >> 9 == 3004


def test_early_check_at_win_start(expect):
    block = make_block(session_start=0)
    recorded = mpdu(5, 105)
    block.receive(ampdu([mpdu(sn, 100 + sn) for sn in range(5)] + [recorded]))
    far_window(block, 5)
    block.receive(ampdu([recorded, mpdu(5, 300), mpdu(6, 301)]))
    assert released(block)[6:] == expect([(5, 0, 0, 0, 1), (5, 0, 0, 0, 0), (6, 0, 0, 0, 0)])
    assert block.reg_read(SESSION0) >> 9 == 7


def test_early_check_keeps_free_slot(expect):
    block = make_block(session_start=0)
    recorded = mpdu(6, 106)
    block.receive(ampdu([mpdu(sn, 100 + sn) for sn in range(6)] + [recorded]))
    far_window(block, 4)
    block.receive(ampdu([mpdu(5, 305), recorded, mpdu(6, 306), mpdu(4, 304)]))
    assert released(block)[7:] == expect([(6, 0, 0, 0, 1), (4, 0, 0, 0, 0), (5, 0, 0, 0, 0),
                                          (6, 0, 0, 0, 0)])
    assert all(d.usable for d in block.descriptor_records[8:])
    assert block.reg_read(CNT_REPLAY) == 1 and block.reg_read(CNT_WINDOW) == 0


def test_genuine_mpdu_ahead_still_moves_window(expect):
    block = make_block(session_start=0)
    block.receive(ampdu([mpdu(0, 100), mpdu(1, 101), mpdu(5, 105)]))
    # d = 298 moves WinStart to 173, flushing SN 5, and the MPDU waits at d = 127
    block.receive(ampdu([mpdu(300, 106)]))
    assert block.reg_read(SESSION0) >> 9 == expect(173)
    block.reg_write(BAR0, 300)
    assert released(block) == [(0, 0, 0, 0, 0), (1, 0, 0, 0, 0), (5, 1, 0, 0, 0),
                               (300, 0, 0, 0, 0)]
    assert block.reg_read(SESSION0) >> 9 == 301


def test_window_move_checked_before_flush(expect):
    block = make_block(session_start=0)
    block.receive(ampdu([mpdu(0, 100), mpdu(5, 150)]))
    # PN 120 passes against 100, then the flush of SN 5 raises the counter to 150
    # and the check at release makes it a replay
    block.receive(ampdu([mpdu(300, 120)]))
    assert block.reg_read(SESSION0) >> 9 == expect(173)
    block.reg_write(BAR0, 300)
    assert released(block) == [(0, 0, 0, 0, 0), (5, 1, 0, 0, 0), (300, 0, 0, 0, 1)]
    assert block.reg_read(SESSION0) >> 9 == 301


def test_old_and_duplicate_skip_early_check(expect):
    block = make_block(session_start=10)
    recorded = mpdu(12, 112)
    block.receive(ampdu([mpdu(10, 110), mpdu(11, 111), recorded, mpdu(13, 113)]))
    block.receive(ampdu([recorded]))
    block.reg_write(SESSION0, 1 | 2 << 5 | 11 << 9)
    block.receive(ampdu([mpdu(12, 212), recorded, mpdu(11, 211)]))
    assert released(block)[4:] == expect([(12, 0, 0, 1, 0), (12, 0, 1, 0, 0), (11, 0, 0, 0, 0),
                                          (12, 0, 0, 0, 0)])
    assert block.reg_read(CNT_REPLAY) == 0 and block.reg_read(CNT_WINDOW) == 2


def test_unprotected_session_mpdu_not_checked(expect):
    block = Block()
    block.reg_write(KEYMAP0, 0x10 | 7)
    block.reg_write(SESSION0, 1 | 3 << 1 | 7 << 5 | 50 << 9)
    frames = [add_fcs(data_frame(STA, AP, AP, seq=sn, tid=3, payload=b"open")) for sn in (50, 51, 400)]
    block.receive(ampdu(frames))
    block.reg_write(BAR0, 400)
    records = block.descriptor_records
    assert [(d.sn, d.in_session, d.replay, d.pn) for d in records] == \
        expect([(50, 1, 0, 0), (51, 1, 0, 0), (400, 1, 0, 0)])
    assert block.reg_read(SESSION0) >> 9 == 401


# scanner and parser

def test_scanner_rules(expect):
    block = make_block()
    data = ampdu([Raw(delimiter(40, crc=0)), Raw(delimiter(0)), Raw(delimiter(13)),
                  Raw(delimiter(11455)), mpdu(1, 1), mpdu(2, 2)])
    block.receive(data[:-10])
    verdicts = [d.verdict for d in block.descriptor_records]
    assert verdicts == expect([LENGTH_ERROR, LENGTH_ERROR, GOOD, ABORTED])
    assert len(block.plaintext) == 2
    assert block.reg_read(CNT_LENGTH) == 2 and block.reg_read(CNT_MPDU) == 4


def test_lost_flag_resynchronizes(expect):
    block = make_block()
    first = ampdu([mpdu(1, 1, payload=bytes(100))], pad_last=True)
    data = first + ampdu([mpdu(2, 2)])
    # the lost flag falls on the beat where the second subframe starts
    assert len(first) % 8 == 0
    block.receive(data, lost_at=len(first) - 8)
    verdicts = [d.verdict for d in block.descriptor_records]
    assert verdicts == expect([ABORTED, GOOD])
    packet = block.plaintext[0]
    # 26-byte header and 100 bytes of payload, whose value is undefined after the cut
    assert len(packet.data) == 126
    assert [beat.care for beat in packet.beats()] == [1, 1, 1] + [0] * 13


def test_receive_error_flag(expect):
    block = make_block()
    block.receive(ampdu([mpdu(1, 1), mpdu(2, 2)]), error_at=10)
    assert [d.verdict for d in block.descriptor_records] == expect([FCS_ERROR, GOOD])



def test_receive_error_flag_needs_a_byte_of_the_mpdu(expect):
    # The flagged last beat holds only the delimiter of a second MPDU, which is cut there
    block = make_block()
    first = ampdu([mpdu(1, 1, payload=bytes(6))])
    data = first + delimiter(90)
    assert len(first) % 8 == 0 and len(data) == len(first) + 4
    block.receive(data, error_at=len(first))
    assert [d.verdict for d in block.descriptor_records] == expect([GOOD, ABORTED])
    assert block.reg_read(CNT_FCS) == 0
    # A flag on a beat that holds the MPDU's first byte still counts
    block.receive(ampdu([mpdu(2, 2, payload=bytes(6))]) + ampdu([mpdu(3, 3)]), error_at=len(first) + 4)
    assert [d.verdict for d in block.descriptor_records[2:]] == expect([GOOD, FCS_ERROR])

def test_parser_statuses(expect):
    block = make_block()
    no_ext_iv = add_fcs(protect_ccmp(data_frame(STA, AP, AP, tid=0, payload=b"x" * 20), TK, 1,
                                     ext_iv=0))
    other_key = add_fcs(protect_ccmp(data_frame(STA, AP, AP, tid=0, payload=b"x" * 20), TK, 1,
                                     key_id=3))
    short = add_fcs(protect_ccmp(data_frame(STA, AP, AP, tid=0), TK, 1)[:-4])
    pmf = add_fcs(management_frame(12, STA, AP, AP, protected=1, payload=bytes(20)))
    plain = add_fcs(data_frame(STA, AP, AP, tid=0, payload=b"open"))
    ack = add_fcs(ack_frame(STA))
    block.receive(ampdu([no_ext_iv, other_key, short, pmf, plain, ack]))
    verdicts = [d.verdict for d in block.descriptor_records]
    assert verdicts == expect([UNSUPPORTED, NO_KEY, LENGTH_ERROR, UNSUPPORTED, GOOD, GOOD])
    assert [p.data for p in block.plaintext[3:]] == [pmf[:-4], plain[:-4], ack[:-4]]
    assert all(d.decrypted == 0 and d.pn == 0 for d in block.descriptor_records)


def test_plaintext_and_descriptor_fields(expect):
    block = make_block()
    frame = data_frame(STA, AP, AP, seq=77, frag=0, tid=6, retry=1, payload=bytes(range(23)))
    block.receive(ampdu([add_fcs(protect_ccmp(frame, TK, 0x123456789A, key_id=0))]), link=0)
    packet = block.plaintext[0]
    assert packet.data[26:] == bytes(range(23))
    beats = packet.beats()
    assert [b.tkeep for b in beats] == [0xFF] * 6 + [0x1]
    assert beats[0].tuser == expect(2 << 2 | 1 << 6 | 1 << 7)
    assert beats[-1].tuser == 2 << 2 | 1 << 6 | GOOD << 8
    d = decode_descriptor(block.descriptors[0])
    assert (d.pn, d.sn, d.tid, d.context, d.decrypted, d.retry, d.length, d.type, d.protected) == \
        (0x123456789A, 77, 6, 2, 1, 1, 49, 2, 1)


def test_header_fields_on_the_fcs(expect):
    block = Block()
    header = data_frame(STA, AP, AP, seq=0x123, tid=5)
    four_address = data_frame(STA, AP, AP, "02:00:00:00:00:5a", to_ds=1, from_ds=1, seq=0x456, tid=5)
    # TID on FCS byte 0; Sequence Control and TID on the FCS; Sequence Control across the
    # last byte; a four-address TID on FCS byte 3
    mpdus = [add_fcs(header[:24]), add_fcs(header[:21]), add_fcs(header[:19]),
             add_fcs(four_address[:27])]
    assert [len(m) for m in mpdus] == [28, 25, 23, 31]
    assert mpdus[0][24:].hex() == "b3254d58"
    block.receive(ampdu(mpdus))
    fields = [(d.sn, d.fragment, d.tid, d.verdict) for d in block.descriptor_records]
    assert fields == expect([(0x123, 0, 3, GOOD), (0xEB4, 4, 10, GOOD), (4, 12, 0, GOOD),
                             (0x456, 0, 7, GOOD)])
    assert [p.data for p in block.plaintext] == [m[:-4] for m in mpdus]


def test_capability_and_reserved(expect):
    block = Block(lanes=3)
    assert block.reg_read(CAPABILITY) == expect(0x52581043)
    block.reg_write(0x3FF, 0xFFFFFFFF)
    assert block.reg_read(0x3FF) == 0


def test_install_flushes_held_before_new_counters(expect):
    block = make_block(session_start=0)
    block.receive(ampdu([mpdu(sn, 5_000_000 + sn) for sn in (1, 2, 3)]))
    assert block.descriptors == []
    new_key = bytes(range(50, 66))
    block.install_key(2, new_key, start_pn=0)
    block.receive(ampdu([mpdu(4, 1, key=new_key)]))
    assert released(block) == expect([(1, 1, 0, 0, 0), (2, 1, 0, 0, 0), (3, 1, 0, 0, 0),
                                      (4, 0, 0, 0, 0)])
    assert block.descriptor_records[-1].verdict == GOOD


def test_unprotected_session_without_key(expect):
    block = Block()
    block.reg_write(KEYMAP0, 0x10 | 7)
    block.reg_write(SESSION0, 1 | 3 << 1 | 7 << 5 | 50 << 9)
    frames = [add_fcs(data_frame(STA, AP, AP, seq=sn, tid=3, payload=b"open")) for sn in (51, 50)]
    block.receive(ampdu(frames))
    assert [(d.sn, d.in_session, d.decrypted) for d in block.descriptor_records] == \
        expect([(50, 1, 0), (51, 1, 0)])
