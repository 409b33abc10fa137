#!/usr/bin/env python3
"""Writes the front-end unit cases into tests/cases/frontend/.

Each case has NAME.stim (receive beats, idle gaps and timed holds of key
contexts) and NAME.exp (bench settings, then for every MPDU in arrival order
its table entry, lane job and staging words). The expected layout follows the
specification's staging layout; bytes after a cut are zero.
"""

import os
import random
import sys
import zlib

OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "cases", "frontend")

# Key map {link, group, key_id} -> (valid, ctx); installed contexts and ciphers
CTX_INSTALLED = {1, 2, 5}
CTX_GCMP = {2}


def keymap_entry(link, group, key_id, zero_entries=None):
    """zero_entries gives a case's own entries {link, 0, 0}, by link."""
    if group == 0 and key_id == 0 and zero_entries and link in zero_entries:
        return zero_entries[link]
    if group == 0:
        return {0: (1, 1), 1: (1, 2), 2: (1, 3), 3: (0, 0)}[key_id]
    return {0: (0, 0), 1: (1, 5), 2: (0, 0), 3: (0, 0)}[key_id]


def keymap_word(zero_entries=None):
    value = 0
    for index in range(32):
        link, group, key_id = index >> 3, (index >> 2) & 1, index & 3
        valid, ctx = keymap_entry(link, group, key_id, zero_entries)
        value |= ((valid << 4) | ctx) << (5 * index)
    return value


def crc8(bits16):
    c = [1] * 8
    for i in range(16):
        fb = ((bits16 >> i) & 1) ^ c[7]
        c = [fb, c[0] ^ fb, c[1] ^ fb, c[2], c[3], c[4], c[5], c[6]]
    return sum(((c[7 - k] ^ 1) & 1) << k for k in range(8))


def delimiter(length, bad_crc=False):
    low = ((length >> 12) & 3) << 2 | (length & 0xFFF) << 4
    crc = crc8(low) ^ (0x5A if bad_crc else 0)
    return bytes([low & 0xFF, low >> 8, crc, 0x4E])


def mac_header(rng, ftype=2, qos=False, tods=0, fromds=0, protected=0, order=0,
               retry=0, more_frag=0, group=0, seq=None, frag=0, tid=None):
    subtype = 8 if qos else 0
    fc0 = (ftype << 2) | (subtype << 4)
    fc1 = tods | (fromds << 1) | (more_frag << 2) | (retry << 3) | (rng.randint(0, 1) << 4) \
        | (protected << 6) | (order << 7)
    a1 = bytearray(rng.randbytes(6))
    a1[0] = (a1[0] & 0xFE) | group
    seq = rng.randint(0, 4095) if seq is None else seq
    header = bytes([fc0, fc1]) + rng.randbytes(2) + bytes(a1) + rng.randbytes(12)
    header += bytes([(frag & 0xF) | ((seq & 0xF) << 4), seq >> 4])
    if ftype == 2 and tods and fromds:
        header += rng.randbytes(6)
    if qos:
        tid = rng.randint(0, 15) if tid is None else tid
        header += bytes([tid | (rng.randint(0, 1) << 7) | 0x60, rng.randint(0, 255)])
        if order:
            header += rng.randbytes(4)
    return header


def security_header(rng, key_id, extended_iv=1, pn=None):
    pn = rng.getrandbits(48) if pn is None else pn
    p = pn.to_bytes(6, "little")
    return bytes([p[0], p[1], 0, (key_id << 6) | (extended_iv << 5), p[2], p[3], p[4], p[5]])


def finish(body, bad_fcs=False):
    fcs = zlib.crc32(body).to_bytes(4, "little")
    if bad_fcs:
        fcs = bytes([fcs[0] ^ 0x01]) + fcs[1:]
    return body + fcs


class Mpdu:
    def __init__(self, data=None, length_error_length=None):
        self.data = data
        self.length_error_length = length_error_length
        self.received = None
        self.aborted = False
        self.lost_close = False
        self.rx_error = False
        self.link = 0


def parse(m, zero_entries=None):
    """Expected table entry, job and words, as the specification lays them out. An
    unprotected frame's session_candidate is given for a context that no install holds;
    the bench clears it where a hold stood at the allocation cycle."""
    if m.length_error_length is not None:
        return {"length_error": 1, "link": m.link, "replay_class": 15}, None, []
    length = len(m.data)
    got = m.received if m.aborted else length
    raw = bytearray(m.data[:got]) + bytearray(length + 64 - got)
    fc0, fc1 = raw[0], raw[1]
    ftype = (fc0 >> 2) & 3
    data = ftype == 2
    qos = data and (fc0 >> 7) & 1
    a4 = data and (fc1 & 1) and (fc1 >> 1) & 1
    htc = qos and (fc1 >> 7) & 1
    protected = (fc1 >> 6) & 1
    hdr = 24 + 2 * qos + 6 * a4 + 4 * htc
    cut_early = m.aborted and got < hdr + 8
    group = raw[4] & 1
    sec = raw[hdr:hdr + 8]
    key_id = sec[3] >> 6
    ext_iv = (sec[3] >> 5) & 1
    valid, ctx = keymap_entry(m.link, group, key_id, zero_entries)
    installed = ctx in CTX_INSTALLED
    gcmp_ctx = ctx in CTX_GCMP
    mic = 16 if gcmp_ctx else 8
    e = dict(length_error=0, no_key=0, unsupported=0, decrypt=0, gcmp=0)
    candidate = data and protected and not cut_early
    short_header = length < hdr + 12
    if protected and not data:
        e["unsupported"] = 1
    elif candidate:
        if short_header:
            e["length_error"] = 1
        elif not ext_iv:
            e["unsupported"] = 1
        elif not valid or not installed:
            e["no_key"] = 1
        elif length < hdr + 8 + mic + 4:
            e["length_error"] = 1
        else:
            e["decrypt"] = 1
            e["gcmp"] = int(gcmp_ctx)
    header_present = candidate and not short_header
    if not protected:
        v0, c0 = keymap_entry(m.link, group, 0, zero_entries)
        e["ctx"] = c0 if v0 else 0
    elif header_present and ext_iv and valid:
        e["ctx"] = ctx
    else:
        e["ctx"] = 0
    e["key_id"] = key_id if header_present else 0
    qos_low = raw[30] if a4 else raw[24]
    tid = (qos_low & 0xF) if qos else 0
    e["tid"] = tid
    e["replay_class"] = tid if qos else 15
    # Control and extension frames have no Sequence Control
    e["sn"] = 0 if ftype in (1, 3) else (raw[22] >> 4) | (raw[23] << 4)
    e["fragment"] = 0 if ftype in (1, 3) else raw[22] & 0xF
    # An unprotected frame needs a valid entry {link, 0, 0} whose context has no key
    keyless = False
    if not protected:
        v0, c0 = keymap_entry(m.link, 0, 0, zero_entries)
        keyless = bool(v0) and c0 not in CTX_INSTALLED
    e["session_candidate"] = int(bool(qos) and not group and (raw[22] & 0xF) == 0 and not (fc1 >> 2) & 1
                                 and (bool(protected) or keyless))
    e["link"] = m.link
    e["group"] = group
    e["retry"] = (fc1 >> 3) & 1
    e["more_frag"] = (fc1 >> 2) & 1
    e["protected"] = protected
    e["type"] = ftype
    pn = int.from_bytes(bytes([sec[0], sec[1], sec[4], sec[5], sec[6], sec[7]]), "little")
    e["pn"] = pn if e["decrypt"] else 0
    e["aborted"] = int(m.aborted)
    fcs_ok = zlib.crc32(bytes(m.data)) == 0x2144DF1C
    e["fcs_error"] = int(m.rx_error or (not m.aborted and not fcs_ok))

    def pad16(chunk):
        chunk = bytes(chunk) + bytes((-len(chunk)) % 16)
        return [int.from_bytes(chunk[i:i + 8], "little") for i in range(0, len(chunk), 8)]

    job = None
    if e["decrypt"]:
        payload = length - hdr - 12 - mic
        words = pad16(raw[:hdr + 8])
        e["payload_words"] = len(words)
        words += pad16(raw[hdr + 8:hdr + 8 + payload])
        words += pad16(raw[hdr + 8 + payload:length - 4])
        e["hdr_bytes"] = hdr
        e["body_bytes"] = payload
        aad = bytearray(30)
        aad[0] = fc0 & 0x8F
        aad[1] = (fc1 & (0x07 if qos else 0x87)) | 0x40
        aad[2:20] = raw[4:22]
        aad[20] = raw[22] & 0x0F
        if a4:
            aad[22:28] = raw[24:30]
            if qos:
                aad[28] = qos_low & 0x8F
        elif qos:
            aad[22] = qos_low & 0x8F
        aad_bytes = 22 + 6 * a4 + 2 * qos
        pnb = bytes([sec[7], sec[6], sec[5], sec[4], sec[1], sec[0]])
        if gcmp_ctx:
            nonce = bytes(raw[10:16]) + pnb + bytes(1)
        else:
            nonce = bytes([tid]) + bytes(raw[10:16]) + pnb
        job = dict(nonce=int.from_bytes(nonce, "little"), aad=int.from_bytes(bytes(aad), "little"),
                   aad_bytes=aad_bytes, body=payload, gcmp=e["gcmp"], ctx=ctx)
    else:
        words = pad16(raw[:length - 4])
        e["payload_words"] = 0
        e["hdr_bytes"] = 0
        e["body_bytes"] = length - 4
    e["words"] = len(words)
    return e, job, words


FIELDS = ["length_error", "no_key", "unsupported", "decrypt", "gcmp", "fcs_error", "aborted",
          "hdr_bytes", "body_bytes", "words", "payload_words", "pn", "sn", "fragment", "tid", "ctx",
          "link", "group", "key_id", "replay_class", "session_candidate", "retry", "more_frag",
          "protected", "type"]


def write_case(name, stream_parts, settings, mpdus):
    """stream_parts: list of (bytes, user flags per beat, link, null last beat) packets,
    ('idle', n), or ('hold', mask, offset, cycles) for a hold of the contexts in mask from
    offset cycles after the next beat is accepted, for that many cycles."""
    zero_entries = settings.get("zero_entries")
    with open(os.path.join(OUT, name + ".stim"), "w") as stim:
        stim.write("# generated by tests/unit/frontend/gen_frontend_cases.py\n")
        for part in stream_parts:
            if part[0] == "idle":
                stim.write("I %08x\n" % part[1])
                continue
            if part[0] == "hold":
                stim.write("H %04x %08x %08x\n" % part[1:])
                continue
            data, flags, link, null_tail = part
            beats = [data[i:i + 8] for i in range(0, len(data), 8)]
            if null_tail:
                beats.append(b"")
            for k, beat in enumerate(beats):
                keep = (1 << len(beat)) - 1
                user = link | flags.get(k, 0)
                stim.write("B %016x %02x %x %d\n" % (int.from_bytes(beat + bytes(8 - len(beat)), "little"),
                                                  keep, user, int(k == len(beats) - 1)))
        stim.write("E\n")
    with open(os.path.join(OUT, name + ".exp"), "w") as exp:
        exp.write("# generated by tests/unit/frontend/gen_frontend_cases.py\n")
        exp.write("C %040x %04x %04x %04x %08x %08x %04d\n" % (
            keymap_word(zero_entries), sum(1 << c for c in CTX_INSTALLED), sum(1 << c for c in CTX_GCMP),
            settings.get("hold_mask", 0), settings.get("hold_cycles", 0), len(mpdus),
            settings.get("min_rate_permille", 0)))
        for m in mpdus:
            e, job, words = parse(m, zero_entries)
            full = {f: e.get(f, 0) for f in FIELDS}
            exp.write("M " + " ".join("%x" % full[f] for f in FIELDS) + " %x\n" % int(job is not None))
            if job:
                exp.write("J %026x %060x %02x %04x %x %x\n" % (job["nonce"], job["aad"], job["aad_bytes"],
                                                            job["body"], job["gcmp"], job["ctx"]))
            for w in words:
                exp.write("W %016x\n" % w)


class Ampdu:
    """Builds one A-MPDU byte stream and records what each MPDU should look like."""

    def __init__(self, link=0):
        self.stream = bytearray()
        self.flags = {}
        self.mpdus = []
        self.link = link
        self.null_tail = False

    def pad(self):
        self.stream += bytes((-len(self.stream)) % 4)

    def add(self, data, last_unpadded=False):
        self.pad()
        self.stream += delimiter(len(data))
        m = Mpdu(bytearray(data))
        m.link = self.link
        m.start = len(self.stream)
        self.stream += data
        self.mpdus.append(m)
        if not last_unpadded:
            self.pad()
        return m

    def add_padding_delimiter(self):
        self.pad()
        self.stream += delimiter(0)

    def add_bad_delimiter(self):
        self.pad()
        self.stream += delimiter(100, bad_crc=True)

    def add_length_error(self, length):
        self.pad()
        self.stream += delimiter(length)
        m = Mpdu(length_error_length=length)
        m.link = self.link
        self.mpdus.append(m)

    def rx_error_at(self, m, offset):
        position = m.start + offset
        self.flags[position // 8] = self.flags.get(position // 8, 0) | 4
        m.rx_error = True

    def cut(self, m, offset, null_tail=False):
        """rx_tlast falls after byte offset-1 of this MPDU, or on a null beat after it."""
        m.aborted = True
        m.received = offset
        self.stream = self.stream[:m.start + offset]
        self.null_tail = null_tail
        if null_tail:
            assert len(self.stream) % 8 == 0

    def lose(self, m, offset):
        """Data is lost after byte offset-1 of this MPDU, a beat boundary; the stream goes on."""
        assert (m.start + offset) % 8 == 0
        m.aborted = True
        m.received = offset
        m.lost_close = True
        self.stream = self.stream[:m.start + offset]
        self.flags[len(self.stream) // 8] = self.flags.get(len(self.stream) // 8, 0) | 8

    def packet(self):
        return (bytes(self.stream), dict(self.flags), self.link, self.null_tail)


def protected_frame(rng, key_id, cipher_gcmp, payload, qos=True, a4=False, order=False, ext_iv=1,
                    bad_fcs=False, group=0, ftype=2, frag=0, more_frag=0):
    header = mac_header(rng, ftype=ftype, qos=qos, tods=int(a4), fromds=int(a4), protected=1,
                        order=int(order), group=group, frag=frag, more_frag=more_frag)
    mic = 16 if cipher_gcmp else 8
    body = header + security_header(rng, key_id, ext_iv) + rng.randbytes(payload) + rng.randbytes(mic)
    return finish(body, bad_fcs)


def plain_frame(rng, payload, qos=False, a4=False, ftype=2, bad_fcs=False):
    header = mac_header(rng, ftype=ftype, qos=qos, tods=int(a4), fromds=int(a4))
    return finish(header + rng.randbytes(payload), bad_fcs)


def case_mixed(rng):
    parts = []
    mpdus = []
    a = Ampdu(link=1)
    a.add_padding_delimiter()
    a.add(plain_frame(rng, 37))
    a.add_bad_delimiter()
    a.add(protected_frame(rng, 0, False, 101, qos=True))
    a.add(protected_frame(rng, 0, False, 64, qos=False))
    a.add_length_error(5)
    a.add(protected_frame(rng, 1, True, 77, qos=True, a4=True))
    a.add_length_error(12000)
    a.add_length_error(13)
    a.add(protected_frame(rng, 1, True, 200, qos=True, order=True))
    a.add(protected_frame(rng, 0, False, 33, qos=True, a4=True, order=True))
    a.add_padding_delimiter()
    a.add_padding_delimiter()
    a.add(plain_frame(rng, 55, qos=True, a4=True))
    last = a.add(protected_frame(rng, 0, False, 19, qos=False), last_unpadded=True)
    parts.append(a.packet())
    mpdus += a.mpdus
    parts.append(("idle", 3))

    b = Ampdu(link=2)
    b.add(protected_frame(rng, 0, False, 50, bad_fcs=True))
    m = b.add(protected_frame(rng, 1, True, 90))
    b.rx_error_at(m, 40)
    b.add(protected_frame(rng, 0, False, 60, ext_iv=0))
    b.add(protected_frame(rng, 3, False, 60))
    b.add(protected_frame(rng, 2, False, 60))
    b.add(protected_frame(rng, 0, False, 60, ftype=0, qos=False))
    b.add(protected_frame(rng, 0, False, 0, qos=True))
    b.add(protected_frame(rng, 1, True, 0, qos=False))
    short = mac_header(rng, qos=True, protected=1) + security_header(rng, 0) + rng.randbytes(5)
    b.add(finish(short))
    b.add(finish(mac_header(rng, qos=False, protected=1) + rng.randbytes(4)))
    b.add(finish(bytes([0xD4, 0x00]) + rng.randbytes(8)))
    b.add(protected_frame(rng, 1, False, 45, group=1, qos=False))
    b.add(protected_frame(rng, 0, False, 23, qos=True, frag=1))
    for payload in range(1, 17):
        b.add(protected_frame(rng, payload % 2, bool(payload % 2), payload * 3, qos=bool(payload & 2),
                              a4=bool(payload & 4)))
        b.add(plain_frame(rng, payload, qos=bool(payload & 1)))
    parts.append(b.packet())
    mpdus += b.mpdus
    return parts, {}, mpdus


def case_truncate(rng):
    parts = []
    mpdus = []
    a = Ampdu()
    a.add(protected_frame(rng, 0, False, 80))
    m = a.add(protected_frame(rng, 0, False, 300))
    a.cut(m, 150)
    parts.append(a.packet())
    mpdus += a.mpdus

    for offset in (3, 9, 21, 30, 42, 61):
        b = Ampdu(link=3)
        b.add(plain_frame(rng, 10))
        m = b.add(protected_frame(rng, 1, True, 120, qos=True, a4=True))
        b.cut(m, offset)
        parts.append(b.packet())
        mpdus += b.mpdus

    c = Ampdu()
    c.add(plain_frame(rng, 12))
    c.add_padding_delimiter()
    c.stream += delimiter(200)
    c.mpdus.append(Mpdu(bytearray(200)))
    c.mpdus[-1].aborted = True
    c.mpdus[-1].received = 0
    parts.append(c.packet())
    mpdus += c.mpdus

    # Data lost: cut an MPDU and resume at the next subframe
    for keep_bytes in (40, 44):
        d = Ampdu()
        d.add(plain_frame(rng, 20))
        m = d.add(protected_frame(rng, 0, False, 200))
        resume = len(d.stream)
        d.pad()
        resume = len(d.stream)
        nxt = d.add(protected_frame(rng, 1, True, 64))
        tail = d.add(plain_frame(rng, 31))
        # Drop everything from the cut up to the resumption point
        head = d.stream[:m.start + keep_bytes]
        gap = bytes((-len(head)) % 8)
        # Resume on a beat boundary with the delimiter in the low word
        resume_stream = d.stream[resume:]
        head += gap
        m.aborted = True
        m.received = keep_bytes
        m.lost_close = True
        beat = len(head) // 8
        d.stream = head + resume_stream
        d.flags[beat] = 8
        nxt.start = len(head) + 4
        tail.start = nxt.start + len(nxt.data) + ((-len(nxt.data)) % 4) + 4
        parts.append(d.packet())
        mpdus += d.mpdus
    return parts, {}, mpdus


def case_hold(rng):
    a = Ampdu()
    a.add(plain_frame(rng, 40))
    for i in range(6):
        a.add(protected_frame(rng, i % 2, bool(i % 2), 70 + i))
    return [a.packet()], {"hold_mask": 1 << 1, "hold_cycles": 300}, a.mpdus


def stream_case(rng, qos, rate):
    a = Ampdu()
    hdr = 26 if qos else 24
    for _ in range(12):
        a.add(protected_frame(rng, 0, False, 1500 - hdr - 8 - 8 - 4, qos=qos))
    return [a.packet()], {"min_rate_permille": rate}, a.mpdus


def case_stream_plain(rng):
    # 1,500-byte MPDUs with a 24-byte header fill staging word for word
    return stream_case(rng, False, 996)


def case_stream_qos(rng):
    # A 26-byte header pads the header region by two words: 190 words for 188 beats
    return stream_case(rng, True, 980)


def case_header_cut(rng):
    # Every header shape cut from one byte short of its MAC header to the end of its
    # CCMP or GCMP header, then on a null last beat and by lost data in that last word
    parts = []
    mpdus = []
    shapes = ((False, False, False, False), (True, False, False, True), (True, False, True, False),
              (False, True, False, True), (True, True, False, False), (True, True, True, True))
    for qos, a4, order, gcmp in shapes:
        hdr = 24 + 2 * qos + 6 * a4 + 4 * order

        def frame():
            return protected_frame(rng, int(gcmp), gcmp, 37, qos=qos, a4=a4, order=order)

        for offset in range(hdr - 1, hdr + 9):
            a = Ampdu(link=offset % 3)
            m = a.add(frame())
            a.cut(m, offset)
            parts.append(a.packet())
            mpdus += a.mpdus
        for aligned in (False, True):
            a = Ampdu()
            if aligned:
                a.add_padding_delimiter()
            m = a.add(frame())
            offset = next(o for o in range(hdr, hdr + 8) if (m.start + o) % 8 == 0)
            a.cut(m, offset, null_tail=True)
            parts.append(a.packet())
            mpdus += a.mpdus

            b = Ampdu(link=2)
            if aligned:
                b.add_padding_delimiter()
            m = b.add(frame())
            b.lose(m, offset)
            b.add(plain_frame(rng, 20))
            parts.append(b.packet())
            mpdus += b.mpdus

    # A flagged beat ahead of the cut still gives fcs_error
    a = Ampdu()
    m = a.add(protected_frame(rng, 0, False, 37))
    a.rx_error_at(m, 9)
    a.cut(m, 29)
    parts.append(a.packet())
    mpdus += a.mpdus
    return parts, {}, mpdus


def case_error_flag(rng):
    parts = []
    mpdus = []

    def opened(a, length):
        a.pad()
        a.stream += delimiter(length)
        m = Mpdu(bytearray(rng.randbytes(length)))
        m.link = a.link
        m.start = len(a.stream)
        a.stream += m.data
        a.mpdus.append(m)
        return m

    def flag_last_beat(a):
        a.flags[(len(a.stream) - 1) // 8] = 4

    # The next MPDU's delimiter alone in the lower word of the flagged last beat
    a = Ampdu(link=1)
    a.add(plain_frame(rng, 16))
    m = opened(a, 90)
    a.cut(m, 0)
    flag_last_beat(a)
    parts.append(a.packet())
    mpdus += a.mpdus

    # The same in the upper word, behind the last bytes of the MPDU before it
    a = Ampdu(link=1)
    first = a.add(plain_frame(rng, 12))
    m = opened(a, 90)
    a.cut(m, 0)
    flag_last_beat(a)
    first.rx_error = True
    parts.append(a.packet())
    mpdus += a.mpdus

    # Three bytes of the next MPDU after its delimiter
    a = Ampdu(link=2)
    a.add(plain_frame(rng, 16))
    m = opened(a, 90)
    a.cut(m, 3)
    flag_last_beat(a)
    m.rx_error = True
    parts.append(a.packet())
    mpdus += a.mpdus

    # A null last beat, flagged or behind a flagged beat, after either alignment
    for aligned in (False, True):
        for flag_before in (False, True):
            a = Ampdu()
            if aligned:
                a.add_padding_delimiter()
            m = a.add(plain_frame(rng, 32))
            offset = 44 if not aligned else 40
            a.cut(m, offset, null_tail=True)
            if flag_before:
                a.rx_error_at(m, offset - 1)
            else:
                a.flags[len(a.stream) // 8] = 4
            parts.append(a.packet())
            mpdus += a.mpdus

    # A flagged beat of padding delimiters between two MPDUs
    a = Ampdu()
    a.add(plain_frame(rng, 16))
    a.add_padding_delimiter()
    a.add_padding_delimiter()
    a.flags[(len(a.stream) - 1) // 8] = 4
    a.add(plain_frame(rng, 30))
    parts.append(a.packet())
    mpdus += a.mpdus
    return parts, {}, mpdus


def case_frame_type(rng):
    # Sequence Control fields 0x7f74 (SN 2039, fragment 4) in frames of every type
    a = Ampdu()
    for ftype, subtype, protected in ((3, 12, 0), (3, 12, 1), (1, 13, 0), (0, 8, 0), (0, 13, 1), (2, 0, 0)):
        header = bytearray(mac_header(rng, ftype=ftype, protected=protected, seq=0x7F7, frag=4))
        header[0] = (ftype << 2) | (subtype << 4)
        a.add(finish(bytes(header) + rng.randbytes(36)))
    return [a.packet()], {}, a.mpdus


def case_key_state(rng):
    # Entries {link, 0, 0}: link 0 names installed context 1, link 1 keyless context 3,
    # link 2 context 3 but not valid, link 3 keyless context 4, which a hold of three
    # cycles covers at a different offset from each frame's first beat
    parts = []
    mpdus = []
    for link in range(3):
        a = Ampdu(link=link)
        for _ in range(3):
            a.add(plain_frame(rng, 40, qos=True))
        a.add(plain_frame(rng, 40, qos=True, a4=True))
        a.add(plain_frame(rng, 40))
        a.add(protected_frame(rng, 1, True, 40))
        parts.append(a.packet())
        mpdus += a.mpdus
    for offset in range(24):
        a = Ampdu(link=3)
        a.add(plain_frame(rng, 40, qos=True))
        parts.append(("hold", 1 << 4, offset, 3))
        parts.append(a.packet())
        parts.append(("idle", 40))
        mpdus += a.mpdus

    # A long hold of context 4 stops none of the frames of other contexts
    a = Ampdu(link=3)
    a.add(plain_frame(rng, 40, qos=True))
    a.add(protected_frame(rng, 1, True, 40))
    a.add(plain_frame(rng, 40, qos=True))
    parts.append(("hold", 1 << 4, 0, 300))
    parts.append(a.packet())
    mpdus += a.mpdus
    return parts, {"zero_entries": {1: (1, 3), 2: (0, 3), 3: (1, 4)}}, mpdus


def main():
    os.makedirs(OUT, exist_ok=True)
    for name, builder in (("mixed", case_mixed), ("truncate", case_truncate), ("hold", case_hold),
                          ("stream_plain", case_stream_plain), ("stream_qos", case_stream_qos),
                          ("header_cut", case_header_cut), ("error_flag", case_error_flag),
                          ("frame_type", case_frame_type), ("key_state", case_key_state)):
        rng = random.Random(name)
        parts, settings, mpdus = builder(rng)
        write_case(name, parts, settings, mpdus)
    return 0


if __name__ == "__main__":
    sys.exit(main())
