"""Transaction-level model of rxsec: one call per A-MPDU or register access."""

from dataclasses import dataclass, field

from .ccm import ccm_decrypt
from .gcm import gcm_decrypt
from .framing import (MAX_MPDU_LENGTH, MIN_MPDU_LENGTH, TYPE_DATA, build_aad, ccmp_nonce,
                      fcs_ok, gcmp_nonce, header_length, mac_address, mld_header,
                      parse_delimiter, parse_security_header)

# registers
CAPABILITY = 0x000
STATUS = 0x001
HOLE_TIMEOUT = 0x002
KEY0 = 0x008
START_PN_LO = 0x010
START_PN_HI = 0x011
INSTALL = 0x012
OWN_MLD_LO = 0x014
OWN_MLD_HI = 0x015
AP_MLD_LO = 0x016
AP_MLD_HI = 0x017
KEYMAP0 = 0x020
SESSION0 = 0x040
BAR0 = 0x044
CNT_MPDU = 0x050
CNT_GOOD = 0x051
CNT_FCS = 0x052
CNT_MIC = 0x053
CNT_REPLAY = 0x054
CNT_ABORT = 0x055
CNT_LENGTH = 0x056
CNT_WINDOW = 0x057
CONTEXT0 = 0x060

# verdict bits
GOOD = 0x01
FCS_ERROR = 0x02
MIC_ERROR = 0x04
ABORTED = 0x08
LENGTH_ERROR = 0x10
NO_KEY = 0x20
UNSUPPORTED = 0x40
GCMP = 0x80

CIPHER_CCMP128 = 0
CIPHER_GCMP256 = 1

# INSTALL[5]: the context belongs to the association with the AP MLD
INSTALL_MLD = 0x20

SESSIONS = 4
CONTEXTS = 16
WINDOW = 128
SEQUENCE_MODULUS = 4096
OTHER_CLASS = 15


@dataclass
class Descriptor:
    """One descriptor, field by field, as in the interface specification."""
    pn: int = 0
    sn: int = 0
    fragment: int = 0
    tid: int = 0
    context: int = 0
    link: int = 0
    group: int = 0
    decrypted: int = 0
    retry: int = 0
    in_session: int = 0
    session: int = 0
    length: int = 0
    key_id: int = 0
    arrival: int = 0
    verdict: int = 0
    replay: int = 0
    old: int = 0
    duplicate: int = 0
    flushed: int = 0
    more_frag: int = 0
    protected: int = 0
    type: int = 0
    replay_class: int = field(default=OTHER_CLASS, compare=False)

    LAYOUT = (("pn", 0, 48), ("sn", 48, 12), ("fragment", 60, 4), ("tid", 64, 4),
              ("context", 68, 4), ("link", 72, 2), ("group", 74, 1), ("decrypted", 75, 1),
              ("retry", 76, 1), ("in_session", 77, 1), ("session", 78, 2),
              ("length", 80, 14), ("key_id", 94, 2), ("arrival", 96, 16),
              ("verdict", 112, 8), ("replay", 120, 1), ("old", 121, 1),
              ("duplicate", 122, 1), ("flushed", 123, 1), ("more_frag", 124, 1),
              ("protected", 125, 1), ("type", 126, 2))

    @property
    def value(self):
        """The 128-bit descriptor."""
        word = 0
        for name, low, width in self.LAYOUT:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        return word

    @property
    def usable(self):
        return bool(self.verdict & GOOD) and not (self.replay or self.old or self.duplicate)


def decode_descriptor(value):
    """Descriptor fields of a 128-bit descriptor, as a Descriptor."""
    fields = {name: (value >> low) & ((1 << width) - 1) for name, low, width in Descriptor.LAYOUT}
    return Descriptor(**fields)


@dataclass
class Beat:
    """One beat of an output or input stream; tdata holds byte 0 in bits 7:0."""
    tdata: int
    tkeep: int
    tuser: int
    tlast: int
    care: int = 1


@dataclass
class Packet:
    """One MPDU on the plaintext stream. care holds one flag per byte (0 where the value is not defined)."""
    data: bytes
    care: list
    link: int
    context: int
    decrypted: int
    verdict: int

    def beats(self):
        out = []
        count = (len(self.data) + 7) // 8
        for i in range(count):
            chunk = self.data[8 * i:8 * i + 8]
            last = i == count - 1
            tuser = (self.link & 3) | (self.context & 0xF) << 2 | (self.decrypted & 1) << 6
            tuser |= (1 << 7) if i == 0 else 0
            tuser |= (self.verdict << 8) if last else 0
            care = int(all(self.care[8 * i:8 * i + 8]))
            out.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, tuser,
                            int(last), care))
        return out


def stream_beats(data, link, error_beats=(), lost_beats=()):
    """Receive-stream beats of one A-MPDU packet."""
    beats = []
    count = (len(data) + 7) // 8
    for i in range(count):
        chunk = data[8 * i:8 * i + 8]
        tuser = (link & 3) | (4 if i in error_beats else 0) | (8 if i in lost_beats else 0)
        beats.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, tuser,
                          int(i == count - 1)))
    return beats


def _offsets_to_beats(offsets):
    if offsets is None:
        return set()
    if isinstance(offsets, int):
        offsets = [offsets]
    return {offset // 8 for offset in offsets}


class _Session:
    def __init__(self):
        self.valid = False
        self.tid = 0
        self.context = 0
        self.win_start = 0
        self.slots = {}


class _Context:
    def __init__(self):
        self.installed = False
        self.cipher = CIPHER_CCMP128
        self.key = b""
        self.mld = False


class Block:
    """The whole block at transaction level.

    Every call is carried out to completion before the next: an A-MPDU passed
    to receive() has been scanned, decrypted, drained and handed to the reorder
    stage when the call returns, and a register write acts after all of it.
    Outputs accumulate in plaintext (Packet list, arrival order) and
    descriptors (128-bit ints, release order); descriptor_records holds the
    same descriptors as Descriptor objects, and plaintext_beats counts the
    plaintext beats so far.
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.plaintext = []
        self.descriptors = []
        self.descriptor_records = []
        self.plaintext_beats = 0
        # PN counters and key copies are SRAM contents, which no reset clears
        self.counters = {}
        self.reset()

    # reset and registers

    def reset(self):
        """Core reset: clears the registers, sessions, context flags, counters and held descriptors."""
        self.hole_timeout = 0
        self.key_words = [0] * 8
        self.start_pn = 0
        self.keymap = [0] * 32
        self.own_mld = bytes(6)
        self.ap_mld = bytes(6)
        self.sessions = [_Session() for _ in range(SESSIONS)]
        self.contexts = [_Context() for _ in range(CONTEXTS)]
        self.stats = {address: 0 for address in range(CNT_MPDU, CNT_WINDOW + 1)}
        self.arrival_next = 0

    def reg_write(self, addr, data):
        """A register write, carried out after all traffic given so far."""
        data &= 0xFFFFFFFF
        if addr == HOLE_TIMEOUT:
            self.hole_timeout = data & 0xFFFF
        elif KEY0 <= addr < KEY0 + 8:
            self.key_words[addr - KEY0] = data
        elif addr == START_PN_LO:
            self.start_pn = (self.start_pn & ~0xFFFFFFFF) | data
        elif addr == START_PN_HI:
            self.start_pn = (self.start_pn & 0xFFFFFFFF) | (data & 0xFFFF) << 32
        elif addr == INSTALL:
            self._install(data & 0xF, (data >> 4) & 1, bool(data & INSTALL_MLD))
        elif addr == OWN_MLD_LO:
            self.own_mld = data.to_bytes(4, "little") + self.own_mld[4:]
        elif addr == OWN_MLD_HI:
            self.own_mld = self.own_mld[:4] + (data & 0xFFFF).to_bytes(2, "little")
        elif addr == AP_MLD_LO:
            self.ap_mld = data.to_bytes(4, "little") + self.ap_mld[4:]
        elif addr == AP_MLD_HI:
            self.ap_mld = self.ap_mld[:4] + (data & 0xFFFF).to_bytes(2, "little")
        elif KEYMAP0 <= addr < KEYMAP0 + 32:
            self.keymap[addr - KEYMAP0] = data & 0x1F
        elif SESSION0 <= addr < SESSION0 + SESSIONS:
            self._session_write(addr - SESSION0, data)
        elif BAR0 <= addr < BAR0 + SESSIONS:
            self._bar(addr - BAR0, data & 0xFFF)

    def reg_read(self, addr):
        """The value a register read returns now."""
        if addr == CAPABILITY:
            return (self.lanes & 0xF) | SESSIONS << 4 | CONTEXTS << 8 | 0x5258 << 16
        if addr == HOLE_TIMEOUT:
            return self.hole_timeout
        if addr == START_PN_LO:
            return self.start_pn & 0xFFFFFFFF
        if addr == START_PN_HI:
            return self.start_pn >> 32
        if addr in (OWN_MLD_LO, AP_MLD_LO):
            address = self.own_mld if addr == OWN_MLD_LO else self.ap_mld
            return int.from_bytes(address[:4], "little")
        if addr in (OWN_MLD_HI, AP_MLD_HI):
            address = self.own_mld if addr == OWN_MLD_HI else self.ap_mld
            return int.from_bytes(address[4:], "little")
        if KEYMAP0 <= addr < KEYMAP0 + 32:
            return self.keymap[addr - KEYMAP0]
        if SESSION0 <= addr < SESSION0 + SESSIONS:
            session = self.sessions[addr - SESSION0]
            return (int(session.valid) | session.tid << 1 | session.context << 5
                    | session.win_start << 9)
        if CNT_MPDU <= addr <= CNT_WINDOW:
            return self.stats[addr]
        if CONTEXT0 <= addr < CONTEXT0 + CONTEXTS:
            context = self.contexts[addr - CONTEXT0]
            return int(context.installed) | context.cipher << 1 | int(context.mld) << 2
        # STATUS reads 0 because every install has finished between calls
        return 0

    def install_key(self, context, key, cipher=None, start_pn=0, mld=False):
        """The register writes of a key install: KEY words, START_PN, INSTALL."""
        for address, data in install_sequence(context, key, cipher, start_pn, mld):
            self.reg_write(address, data)

    # receive stream

    def receive(self, ampdu, link=0, error_at=None, lost_at=None):
        """One packet on the receive stream: whole subframes of one link.

        Nothing carries from one packet to the next, so a link's A-MPDU can be
        given as many packets interleaved with the other links' packets.

        error_at and lost_at are byte offsets (an int or a list) into the
        packet; the beat holding each offset gets the receive error flag
        (rx_tuser[2]) or the lost-data flag (rx_tuser[3]). Returns the beats
        driven.
        """
        data = bytes(ampdu)
        if not data:
            raise ValueError("an A-MPDU packet has at least one byte")
        error_beats = _offsets_to_beats(error_at)
        lost_beats = _offsets_to_beats(lost_at)
        beats = stream_beats(data, link, error_beats, lost_beats)
        lost_offsets = sorted(8 * b for b in lost_beats if 0 < 8 * b < len(data))

        position = 0
        while position + 4 <= len(data):
            valid, length, _ = parse_delimiter(data[position:position + 4])
            if not valid or length == 0:
                position += 4
                continue
            if length < MIN_MPDU_LENGTH or length > MAX_MPDU_LENGTH:
                self._length_error(link)
                position += 4
                continue

            start = position + 4
            end = start + length
            cuts = [offset for offset in lost_offsets if start <= offset < end]
            cut = min(cuts + [len(data), end])
            aborted = cut < end
            rx_error = any(max(8 * b, start) < min(8 * b + 8, cut) for b in error_beats)
            self._mpdu(link, length, data[start:cut], aborted, rx_error)

            if not aborted:
                position = end + (-end % 4)
            elif cuts:
                position = cut
            else:
                break
        return beats

    def fire_hole_timeouts(self):
        """One hole timeout on every session that holds an MPDU (none while HOLE_TIMEOUT is 0)."""
        if self.hole_timeout == 0:
            return
        for session in self.sessions:
            if session.valid and session.slots:
                lowest = min((sn - session.win_start) % SEQUENCE_MODULUS for sn in
                             (d.sn for d in session.slots.values()))
                self._move_to(session, (session.win_start + lowest) % SEQUENCE_MODULUS)

    # scanner and parser

    def _next_arrival(self):
        arrival = self.arrival_next
        self.arrival_next = (arrival + 1) % 65536
        return arrival

    def _length_error(self, link):
        descriptor = Descriptor(link=link, arrival=self._next_arrival(), verdict=LENGTH_ERROR)
        self._release(descriptor)

    def _mpdu(self, link, length, received, aborted, rx_error):
        arrival = self._next_arrival()
        body_length = length - 4
        received_body = min(len(received), body_length)
        frame = bytes(received[:body_length]) + bytes(body_length - received_body)
        # Header fields that lie on the FCS take its bytes, and those past the end read 0
        view = bytes(received) + bytes(length - len(received) + 64)

        ftype = (view[0] >> 2) & 3
        subtype = view[0] >> 4
        qos = ftype == TYPE_DATA and bool(subtype & 8)
        protected = (view[1] >> 6) & 1
        hdr = header_length(view) if ftype == TYPE_DATA else 24
        d = Descriptor(link=link, arrival=arrival, type=ftype, protected=protected,
                       retry=(view[1] >> 3) & 1, more_frag=(view[1] >> 2) & 1,
                       group=view[4] & 1)
        if ftype in (0, TYPE_DATA):
            d.sn = (view[22] | view[23] << 8) >> 4
            d.fragment = view[22] & 0xF
        if qos:
            d.tid = view[30 if view[1] & 3 == 3 else 24] & 0xF
            d.replay_class = d.tid

        verdict = 0
        if aborted:
            verdict |= ABORTED
        elif not fcs_ok(received):
            verdict |= FCS_ERROR
        if rx_error:
            verdict |= FCS_ERROR

        decrypt = None
        if protected and ftype != TYPE_DATA:
            verdict |= UNSUPPORTED
        elif protected:
            decrypt, status = self._classify(link, d, view, hdr, body_length, received_body, aborted)
            verdict |= status

        if decrypt is None:
            data = frame
            care = [i < received_body for i in range(body_length)]
        else:
            context, cipher = decrypt
            mic_length = 16 if cipher == CIPHER_GCMP256 else 8
            header = frame[:hdr]
            ciphertext = frame[hdr + 8:body_length - mic_length]
            mic = frame[body_length - mic_length:body_length]
            key = self.contexts[context].key
            addressed = header
            if self.contexts[context].mld and not d.group:
                addressed = mld_header(header, self.own_mld, self.ap_mld, self.ap_mld)
            if aborted:
                plaintext = bytes(len(ciphertext))
            elif cipher == CIPHER_GCMP256:
                plaintext, mic_ok = gcm_decrypt(key, gcmp_nonce(addressed, d.pn),
                                                build_aad(addressed), ciphertext, mic)
            else:
                plaintext, mic_ok = ccm_decrypt(key, ccmp_nonce(addressed, d.pn),
                                                build_aad(addressed), ciphertext, mic)
            if not aborted and not mic_ok:
                verdict |= MIC_ERROR
            if cipher == CIPHER_GCMP256:
                verdict |= GCMP
            data = header + plaintext
            care = [i < received_body for i in range(hdr)] + [not aborted] * len(plaintext)
            d.context = context
            d.decrypted = 1

        if not verdict & 0x7E:
            verdict |= GOOD
        d.verdict = verdict
        d.length = len(data)
        self.plaintext.append(Packet(data, care, link, d.context, d.decrypted, verdict))
        self.plaintext_beats += (len(data) + 7) // 8
        self._complete(d, self._session_of(d, link, view) if verdict & GOOD else None)

    def _classify(self, link, d, view, hdr, body_length, received_body, aborted):
        """Checks of a protected data frame. Returns ((context, cipher) or None, verdict bits)."""
        if body_length < hdr + 8:
            return None, LENGTH_ERROR
        if aborted and received_body < hdr + 8:
            return None, 0
        pn, key_id, ext_iv = parse_security_header(view[hdr:hdr + 8])
        if not ext_iv:
            return None, UNSUPPORTED
        entry = self.keymap[link << 3 | d.group << 2 | key_id]
        context = entry & 0xF
        if not entry & 0x10 or not self.contexts[context].installed:
            return None, NO_KEY
        cipher = self.contexts[context].cipher
        mic_length = 16 if cipher == CIPHER_GCMP256 else 8
        if body_length < hdr + 8 + mic_length:
            return None, LENGTH_ERROR
        d.pn = pn
        d.key_id = key_id
        return (context, cipher), 0

    def _session_of(self, d, link, view):
        """Session that a good MPDU belongs to, or None."""
        qos = d.type == TYPE_DATA and bool(view[0] & 0x80)
        if not qos or d.group or d.fragment or d.more_frag:
            return None
        if d.decrypted:
            context = d.context
        elif not d.protected:
            entry = self.keymap[link << 3]
            if not entry & 0x10 or self.contexts[entry & 0xF].installed:
                return None
            context = entry & 0xF
        else:
            return None
        for number, session in enumerate(self.sessions):
            if session.valid and session.tid == d.tid and session.context == context:
                return number
        return None

    # reorder and replay

    def _complete(self, d, number):
        """Hand a completed MPDU to its session window, or release it at once.

        A good decrypted session MPDU that would be held, released at d = 0 or
        move the window is first checked against its replay counter as the
        releases so far have left it. One whose PN is not greater is released at
        once with replay set and takes no part in the window. Old and duplicate
        MPDUs keep their outcome unchecked, and an unprotected MPDU has no PN to
        check. An MPDU that moves the window is not checked again at its slot.
        """
        if number is None:
            self._release(d)
            return
        session = self.sessions[number]
        d.in_session = 1
        d.session = number
        distance = (d.sn - session.win_start) % SEQUENCE_MODULUS
        if distance >= SEQUENCE_MODULUS // 2:
            d.old = 1
            self._release(d)
            return
        if distance < WINDOW and d.sn % WINDOW in session.slots:
            d.duplicate = 1
            self._release(d)
            return
        if d.decrypted and not self._pn_fresh(d):
            d.replay = 1
            self._release(d)
            return
        if distance >= WINDOW:
            self._move_to(session, (d.sn - WINDOW + 1) % SEQUENCE_MODULUS)
        session.slots[d.sn % WINDOW] = d
        self._advance(session)

    def _advance(self, session):
        while session.win_start % WINDOW in session.slots:
            self._release(session.slots.pop(session.win_start % WINDOW))
            session.win_start = (session.win_start + 1) % SEQUENCE_MODULUS

    def _move_to(self, session, target):
        """Move WinStart forward to target: held MPDUs behind it leave flushed, then the run from it."""
        steps = (target - session.win_start) % SEQUENCE_MODULUS
        for _ in range(steps):
            if not session.slots:
                session.win_start = target
                break
            d = session.slots.pop(session.win_start % WINDOW, None)
            if d is not None:
                d.flushed = 1
                self._release(d)
            session.win_start = (session.win_start + 1) % SEQUENCE_MODULUS
        self._advance(session)

    def _flush(self, session):
        """Release every held MPDU as flushed and move WinStart past the last."""
        if session.slots:
            last = max((d.sn - session.win_start) % SEQUENCE_MODULUS
                       for d in session.slots.values())
            self._move_to(session, (session.win_start + last + 1) % SEQUENCE_MODULUS)

    def _pn_fresh(self, d):
        return d.pn > self.counters.get((d.context, d.replay_class), 0)

    def _release(self, d):
        """Replay check in release order, then the statistics and the descriptor.

        An MPDU that failed the early check arrives with replay set, and neither
        reads nor writes a counter here.
        """
        if d.decrypted and d.verdict & GOOD and not (d.old or d.duplicate or d.replay):
            if self._pn_fresh(d):
                self.counters[(d.context, d.replay_class)] = d.pn
            else:
                d.replay = 1

        stats = self.stats
        stats[CNT_MPDU] += 1
        stats[CNT_GOOD] += int(d.usable)
        stats[CNT_FCS] += int(bool(d.verdict & FCS_ERROR))
        stats[CNT_MIC] += int(bool(d.verdict & MIC_ERROR))
        stats[CNT_REPLAY] += d.replay
        stats[CNT_ABORT] += int(bool(d.verdict & ABORTED))
        stats[CNT_LENGTH] += int(bool(d.verdict & LENGTH_ERROR))
        stats[CNT_WINDOW] += int(bool(d.old or d.duplicate))
        for address in stats:
            stats[address] &= 0xFFFFFFFF
        self.descriptor_records.append(d)
        self.descriptors.append(d.value)

    def _session_write(self, number, data):
        session = self.sessions[number]
        if session.valid:
            self._flush(session)
        session.valid = bool(data & 1)
        session.tid = (data >> 1) & 0xF
        session.context = (data >> 5) & 0xF
        session.win_start = (data >> 9) & 0xFFF
        session.slots = {}

    def _bar(self, number, new_start):
        session = self.sessions[number]
        if not session.valid:
            return
        distance = (new_start - session.win_start) % SEQUENCE_MODULUS
        if 0 < distance < SEQUENCE_MODULUS // 2:
            self._move_to(session, new_start)

    def _install(self, number, cipher, mld):
        for session in self.sessions:
            if session.valid and session.context == number:
                self._flush(session)
        words = self.key_words[:8 if cipher == CIPHER_GCMP256 else 4]
        context = self.contexts[number]
        context.key = b"".join(word.to_bytes(4, "little") for word in words)
        context.cipher = cipher
        context.mld = mld
        context.installed = True
        for replay_class in range(16):
            self.counters[(number, replay_class)] = self.start_pn


def install_sequence(context, key, cipher=None, start_pn=0, mld=False):
    """(address, data) writes that install key into context, in the required order. mld
    marks the context as one of the association with the AP MLD (INSTALL[5])."""
    if cipher is None:
        cipher = CIPHER_GCMP256 if len(key) == 32 else CIPHER_CCMP128
    expected = 32 if cipher == CIPHER_GCMP256 else 16
    if len(key) != expected:
        raise ValueError(f"key must be {expected} bytes for this cipher")
    writes = [(KEY0 + i, int.from_bytes(key[4 * i:4 * i + 4], "little"))
              for i in range(expected // 4)]
    writes.append((START_PN_LO, start_pn & 0xFFFFFFFF))
    writes.append((START_PN_HI, (start_pn >> 32) & 0xFFFF))
    writes.append((INSTALL, (context & 0xF) | (cipher & 1) << 4 | (INSTALL_MLD if mld else 0)))
    return writes


def mld_address_writes(own, ap):
    """(address, data) writes of the own and the AP MLD MAC addresses, low words first."""
    writes = []
    for low, address in ((OWN_MLD_LO, mac_address(own)), (AP_MLD_LO, mac_address(ap))):
        writes.append((low, int.from_bytes(address[:4], "little")))
        writes.append((low + 1, int.from_bytes(address[4:], "little")))
    return writes
