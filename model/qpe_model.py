"""Bit-exact reference model of Naiad-QPE as doc/interface.rst specifies it.

Byte strings are ``bytes``. SRAM words and stream words are integers with byte i at bits 8i+7 to 8i.
"""

from dataclasses import dataclass, field
import hmac

MASK32 = 0xFFFFFFFF
MASK62 = (1 << 62) - 1
POLY1305_PRIME = (1 << 130) - 5

ID_LENGTH = 8
TAG_LENGTH = 16
MIN_PACKET_LENGTH = 29
CONTEXT_COUNT = 256

PASS = 0
TAG_FAIL = 1
MISS = 2
MALFORMED = 3
STATUS_NAMES = ("PASS", "TAG_FAIL", "MISS", "MALFORMED")

COMMAND_WRITE = 1
COMMAND_READ = 2
COMMAND_CLEAR_VALID = 3
COMMAND_SET_VALID = 4
COMMAND_SNAPSHOT = 5

REGISTER_ID = 0x000
REGISTER_CTRL = 0x004
REGISTER_RST_HOLD = 0x008
REGISTER_PWR_STATUS = 0x00C
REGISTER_STAGE = (0x010, 0x014, 0x018, 0x01C)
REGISTER_CTX_CMD = 0x020
REGISTER_CTX_STATUS = 0x024
REGISTER_COUNT = (0x030, 0x034, 0x038, 0x03C)

ID_VERSION = 2


# chacha20

def _rotl32(value, count):
    return ((value << count) | (value >> (32 - count))) & MASK32


def _quarter_round(state, a, b, c, d):
    state[a] = (state[a] + state[b]) & MASK32
    state[d] = _rotl32(state[d] ^ state[a], 16)
    state[c] = (state[c] + state[d]) & MASK32
    state[b] = _rotl32(state[b] ^ state[c], 12)
    state[a] = (state[a] + state[b]) & MASK32
    state[d] = _rotl32(state[d] ^ state[a], 8)
    state[c] = (state[c] + state[d]) & MASK32
    state[b] = _rotl32(state[b] ^ state[c], 7)


def _words_le(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def chacha20_block(key, counter, nonce):
    """Return the 64-byte ChaCha20 block for a 32-byte key, a 32-bit counter and a 12-byte nonce."""
    if len(key) != 32 or len(nonce) != 12:
        raise ValueError("ChaCha20 takes a 32-byte key and a 12-byte nonce")
    initial = [0x61707865, 0x3320646E, 0x79622D32, 0x6B206574]
    initial += _words_le(key)
    initial.append(counter & MASK32)
    initial += _words_le(nonce)

    state = list(initial)
    for _ in range(10):
        _quarter_round(state, 0, 4, 8, 12)
        _quarter_round(state, 1, 5, 9, 13)
        _quarter_round(state, 2, 6, 10, 14)
        _quarter_round(state, 3, 7, 11, 15)
        _quarter_round(state, 0, 5, 10, 15)
        _quarter_round(state, 1, 6, 11, 12)
        _quarter_round(state, 2, 7, 8, 13)
        _quarter_round(state, 3, 4, 9, 14)

    return b"".join(((s + i) & MASK32).to_bytes(4, "little") for s, i in zip(state, initial))


def chacha20_xor(key, counter, nonce, data):
    """XOR data with the keystream of blocks counter, counter + 1, and so on."""
    output = bytearray()
    for offset in range(0, len(data), 64):
        block = chacha20_block(key, counter + offset // 64, nonce)
        chunk = data[offset:offset + 64]
        output += bytes(x ^ y for x, y in zip(chunk, block))
    return bytes(output)


# poly1305

def _fold(value):
    while value >> 130:
        value = (value & ((1 << 130) - 1)) + 5 * (value >> 130)
    return value


def poly1305_mac(key, message):
    """Return the 16-byte Poly1305 tag of message under a 32-byte one-time key.

    The accumulator is reduced by folding the bits above 2^130 back in times five, the reduction the
    hardware uses, and fully reduced once at the end.
    """
    if len(key) != 32:
        raise ValueError("Poly1305 takes a 32-byte key")
    r = int.from_bytes(key[:16], "little") & 0x0FFFFFFC0FFFFFFC0FFFFFFC0FFFFFFF
    s = int.from_bytes(key[16:], "little")

    accumulator = 0
    for offset in range(0, len(message), 16):
        chunk = message[offset:offset + 16]
        block = int.from_bytes(chunk + b"\x01", "little")
        accumulator = _fold((accumulator + block) * r)

    if accumulator >= POLY1305_PRIME:
        accumulator -= POLY1305_PRIME
    return ((accumulator + s) & ((1 << 128) - 1)).to_bytes(16, "little")


def poly1305_key(key, nonce):
    """Return the Poly1305 one-time key: the first 32 bytes of ChaCha20 block 0."""
    return chacha20_block(key, 0, nonce)[:32]


# aead (RFC 8439, section 2.8)

def _pad16(data):
    return b"\x00" * (-len(data) % 16)


def aead_mac_data(aad, ciphertext):
    """Return the Poly1305 input: AAD, padding, ciphertext, padding and the two 64-bit lengths."""
    return (aad + _pad16(aad) + ciphertext + _pad16(ciphertext)
            + len(aad).to_bytes(8, "little") + len(ciphertext).to_bytes(8, "little"))


def aead_tag(key, nonce, aad, ciphertext):
    return poly1305_mac(poly1305_key(key, nonce), aead_mac_data(aad, ciphertext))


def aead_encrypt(key, nonce, aad, plaintext):
    """Return (ciphertext, tag)."""
    ciphertext = chacha20_xor(key, 1, nonce, plaintext)
    return ciphertext, aead_tag(key, nonce, aad, ciphertext)


def aead_decrypt(key, nonce, aad, ciphertext, tag):
    """Return (plaintext, ok). The plaintext is given whether or not the tag matches, as the block does."""
    plaintext = chacha20_xor(key, 1, nonce, ciphertext)
    ok = hmac.compare_digest(aead_tag(key, nonce, aad, ciphertext), bytes(tag))
    return plaintext, ok


# packet numbers (RFC 9000, appendices A.2 and A.3)

def packet_number_length(full_number, largest_acked=None):
    """Return the smallest packet-number length in bytes (1 to 4) that the sender may use."""
    if largest_acked is None:
        unacked = full_number + 1
    else:
        unacked = full_number - largest_acked
    length = 1
    while unacked > 1 << (8 * length - 1):
        length += 1
    if length > 4:
        raise ValueError("packet number too far ahead of the largest acknowledged one")
    return length


def decode_packet_number(largest, truncated, bits):
    """Recover the full packet number from the largest one received and the truncated one.

    The result is taken as 62 bits, the width of the nonce field and of the stored largest number.
    """
    expected = largest + 1
    window = 1 << bits
    half_window = window // 2
    candidate = (expected & ~(window - 1)) | truncated
    if candidate <= expected - half_window and candidate < (1 << 62) - window:
        candidate += window
    elif candidate > expected + half_window and candidate >= window:
        candidate -= window
    return candidate & MASK62


def packet_nonce(iv, packet_number):
    """IV XOR the 62-bit packet number, placed big-endian in the IV's last eight bytes."""
    number = (packet_number & MASK62).to_bytes(12, "big")
    return bytes(x ^ y for x, y in zip(iv, number))


# header protection (RFC 9001, section 5.4)

def header_protection_mask(hp_key, sample):
    """Return the 5-byte mask: ChaCha20 with counter = sample bytes 0 to 3 and nonce = bytes 4 to 15."""
    counter = int.from_bytes(sample[:4], "little")
    return chacha20_block(hp_key, counter, sample[4:16])[:5]


def _mask_header(packet, mask, number_offset, number_length):
    output = bytearray(packet)
    output[0] ^= mask[0] & 0x1F
    for i in range(number_length):
        output[number_offset + i] ^= mask[1 + i]
    return bytes(output)


def apply_header_protection(hp_key, packet, id_length=ID_LENGTH):
    """Mask the first byte and packet number of a short-header packet whose header is in the clear."""
    number_offset = 1 + id_length
    number_length = (packet[0] & 0x03) + 1
    if len(packet) < number_offset + 20:
        raise ValueError("packet too short for the header-protection sample")
    mask = header_protection_mask(hp_key, packet[number_offset + 4:number_offset + 20])
    return _mask_header(packet, mask, number_offset, number_length)


def remove_header_protection(hp_key, packet, id_length=ID_LENGTH):
    """Return (packet with the header unmasked, packet-number length in bytes)."""
    number_offset = 1 + id_length
    mask = header_protection_mask(hp_key, packet[number_offset + 4:number_offset + 20])
    first = packet[0] ^ (mask[0] & 0x1F)
    number_length = (first & 0x03) + 1
    return _mask_header(packet, mask, number_offset, number_length), number_length


# packet protection (RFC 9001, section 5.3)

def protect_packet(key, iv, hp_key, connection_id, packet_number, number_length, payload,
                   key_phase=0, spin=0, reserved=0, first_byte=None):
    """Return a protected short-header packet: encrypt the payload, then apply header protection.

    first_byte replaces the whole unprotected first byte (form and fixed bits included), for
    building malformed packets. The low two bits still give the packet-number length.
    """
    if first_byte is None:
        first_byte = 0x40 | (spin & 1) << 5 | (reserved & 3) << 3 | (key_phase & 1) << 2 | (number_length - 1)
    truncated = (packet_number & ((1 << (8 * number_length)) - 1)).to_bytes(number_length, "big")
    header = bytes([first_byte]) + bytes(connection_id) + truncated
    ciphertext, tag = aead_encrypt(key, packet_nonce(iv, packet_number), header, payload)
    return apply_header_protection(hp_key, header + ciphertext + tag, len(connection_id))


@dataclass
class OpenedPacket:
    header: bytes
    plaintext: bytes
    ok: bool
    packet_number: int
    number_length: int
    key_phase: int

    @property
    def reserved_set(self):
        return int(self.header[0] & 0x18 != 0)


def open_packet(keys, ivs, hp_key, largest, packet, id_length=ID_LENGTH):
    """Remove header and packet protection with the key slot that the key-phase bit selects."""
    unmasked, number_length = remove_header_protection(hp_key, packet, id_length)
    header_length = 1 + id_length + number_length
    header = unmasked[:header_length]
    key_phase = (header[0] >> 2) & 1
    truncated = int.from_bytes(header[1 + id_length:], "big")
    number = decode_packet_number(largest, truncated, 8 * number_length)
    nonce = packet_nonce(ivs[key_phase], number)
    ciphertext = packet[header_length:-TAG_LENGTH]
    tag = packet[-TAG_LENGTH:]
    plaintext, ok = aead_decrypt(keys[key_phase], nonce, header, ciphertext, tag)
    return OpenedPacket(header, plaintext, ok, number, number_length, key_phase)


# contexts

def rotl8(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


def context_index(connection_id):
    """XOR of the eight ID bytes, byte i rotated left by i bits."""
    index = 0
    for i, byte in enumerate(connection_id[:ID_LENGTH]):
        index ^= rotl8(byte, i)
    return index


@dataclass
class Context:
    """One connection context: the nine SRAM words at one index."""
    key0: bytes = bytes(32)
    key1: bytes = bytes(32)
    hp_key: bytes = bytes(32)
    iv0: bytes = bytes(12)
    iv1: bytes = bytes(12)
    connection_id: bytes = bytes(8)
    largest: int = 0
    phase: int = 0
    valid: bool = False

    @property
    def keys(self):
        return (self.key0, self.key1)

    @property
    def ivs(self):
        return (self.iv0, self.iv1)

    @property
    def index(self):
        return context_index(self.connection_id)

    def state_word(self):
        return (self.largest & MASK62) | (self.phase & 1) << 62 | int(bool(self.valid)) << 63

    def words(self):
        """Return words 0 to 8 as integers (128 bits each, 64 for the state word)."""
        def le(data):
            return int.from_bytes(data, "little")
        return [
            le(self.key0[:16]), le(self.key0[16:]),
            le(self.key1[:16]), le(self.key1[16:]),
            le(self.hp_key[:16]), le(self.hp_key[16:]),
            le(self.iv0) | le(self.connection_id[:4]) << 96,
            le(self.iv1) | le(self.connection_id[4:]) << 96,
            self.state_word(),
        ]

    @classmethod
    def from_words(cls, words):
        def raw(value, length):
            return (value & ((1 << (8 * length)) - 1)).to_bytes(length, "little")
        return cls(
            key0=raw(words[0], 16) + raw(words[1], 16),
            key1=raw(words[2], 16) + raw(words[3], 16),
            hp_key=raw(words[4], 16) + raw(words[5], 16),
            iv0=raw(words[6], 12),
            iv1=raw(words[7], 12),
            connection_id=raw(words[6] >> 96, 4) + raw(words[7] >> 96, 4),
            largest=words[8] & MASK62,
            phase=(words[8] >> 62) & 1,
            valid=bool(words[8] >> 63 & 1),
        )

    def copy(self):
        return Context.from_words(self.words())


def context_words(context):
    """The nine SRAM words of a context, for APB writes (words 0 to 7) and state checks (word 8)."""
    return context.words()


def stage_words(value):
    """Split a 128-bit word into the four 32-bit STAGE0 to STAGE3 values."""
    return [(value >> (32 * i)) & MASK32 for i in range(4)]


def ctx_cmd(index, word, command):
    """Return the CTX_CMD register value."""
    return (index & 0xFF) | (word & 0xF) << 8 | (command & 0x7) << 12


def apb_install_writes(context, index=None):
    """Return the APB writes (address, data) that install a context as software does.

    The sequence is CLEAR_VALID, then STAGE0 to STAGE3 and a WRITE command for each of words 0 to 7,
    then the state in STAGE0 and STAGE1 and SET_VALID (left out for a context that is not valid).
    CTX_STATUS.busy must be seen low after each CTX_CMD write before the next write is made, because
    STAGE and CTX_CMD writes are ignored while it is high.
    """
    if index is None:
        index = context.index
    writes = [(REGISTER_CTX_CMD, ctx_cmd(index, 8, COMMAND_CLEAR_VALID))]
    for word, value in enumerate(context.words()[:8]):
        writes += list(zip(REGISTER_STAGE, stage_words(value)))
        writes.append((REGISTER_CTX_CMD, ctx_cmd(index, word, COMMAND_WRITE)))
    if context.valid:
        writes += list(zip(REGISTER_STAGE[:2], stage_words(context.state_word())[:2]))
        writes.append((REGISTER_CTX_CMD, ctx_cmd(index, 8, COMMAND_SET_VALID)))
    return writes


def id_value(engines):
    """Return the ID register: 0x5150, the version and the number of ChaCha20 engines."""
    return 0x5150 << 16 | ID_VERSION << 8 | (engines & 0xF)


def tuser_value(status, key_phase=0, number_length=0, index=0, key_update=0, reserved_set=0):
    """Pack the tuser status of the last word. number_length is in bytes (0 for none)."""
    length_field = number_length - 1 if number_length else 0
    return ((status & 7) | (key_phase & 1) << 3 | (length_field & 3) << 4 | (key_update & 1) << 6
            | (reserved_set & 1) << 7 | (index & 0xFF) << 8)


def build_packet(context, phase, packet_number, number_length, payload, largest_for_encoding=None,
                 connection_id=None, spin=0, reserved=0, first_byte=None):
    """Return a protected packet for a context, with the key slot and key-phase bit given by phase.

    number_length None takes the shortest length allowed by RFC 9000, appendix A.2, against
    largest_for_encoding (the context's largest number when that is None too).
    """
    if number_length is None:
        largest = context.largest if largest_for_encoding is None else largest_for_encoding
        number_length = packet_number_length(packet_number, largest)
    if connection_id is None:
        connection_id = context.connection_id
    return protect_packet(context.keys[phase], context.ivs[phase], context.hp_key, connection_id,
                          packet_number, number_length, payload, key_phase=phase, spin=spin,
                          reserved=reserved, first_byte=first_byte)


# streams

def axis_words(data, tuser=0):
    """Split a packet into (tdata, tkeep, tlast, tuser) tuples, byte 0 in tdata[7:0]."""
    words = []
    for offset in range(0, len(data), 4):
        chunk = data[offset:offset + 4]
        last = offset + 4 >= len(data)
        words.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, int(last), tuser if last else 0))
    return words


def axis_bytes(words):
    """Join (tdata, tkeep, tlast) words into bytes as the ingress reads them.

    tkeep is read only on the last word, where the byte count is the position of its highest set bit
    plus one, and tkeep 0000 counts as one byte.
    """
    data = bytearray()
    for word in words:
        tdata, tkeep, tlast = word[0], word[1], word[2]
        count = max((tkeep & 0xF).bit_length(), 1) if tlast else 4
        data += tdata.to_bytes(4, "little")[:count]
    return bytes(data)


# block

@dataclass
class Lookup:
    """A packet taken at the ingress, with the context state that its lookup read.

    status is MALFORMED or MISS for a packet that leaves unmodified, and None for one to decrypt.
    """
    packet: bytes
    index: int = 0
    status: int = MALFORMED
    context: Context = None
    cancelled: bool = False


@dataclass
class Block:
    """The block as seen at its ports: 256 contexts, context commands and the packet transform.

    A lookup reads the context as it stands when lookup() is called. Its state word then holds the
    write-back of every packet completed before that call and of no packet still in flight (looked up
    and not yet completed), since a packet writes back in complete(), after its tag check. The caller
    orders the calls as the block orders lookups and write-backs. process() looks a packet up and
    completes it at once, for a packet looked up after every packet before it has written back.
    burst() looks several packets up before the first of them completes, for packets that are in
    flight together, and lookup() with a later complete() does the same one packet at a time. Each
    packet's packet-number window and key_update flag follow from the state that its own lookup read,
    and a context command acts between the calls at which it is carried out, so CLEAR_VALID cancels
    the write-backs of packets already looked up.
    """
    contexts: list = field(default_factory=lambda: [Context() for _ in range(CONTEXT_COUNT)])
    counts: list = field(default_factory=lambda: [0, 0, 0, 0])
    snapshot_counts: list = field(default_factory=lambda: [0, 0, 0, 0])
    in_flight: list = field(default_factory=list)

    def lookup(self, packet):
        packet = bytes(packet)
        lookup = Lookup(packet)
        if len(packet) < MIN_PACKET_LENGTH or packet[0] & 0x80 or not packet[0] & 0x40:
            return lookup
        lookup.index = context_index(packet[1:1 + ID_LENGTH])
        context = self.contexts[lookup.index]
        if not context.valid or context.connection_id != packet[1:1 + ID_LENGTH]:
            lookup.status = MISS
            return lookup
        lookup.status = None
        lookup.context = context.copy()
        self.in_flight.append(lookup)
        return lookup

    def complete(self, lookup):
        """Return (output bytes, tuser) of a looked-up packet and carry out its write-back."""
        if lookup in self.in_flight:
            self.in_flight.remove(lookup)

        if lookup.status in (MISS, MALFORMED):
            self.counts[lookup.status] += 1
            index = lookup.index if lookup.status == MISS else 0
            return lookup.packet, tuser_value(lookup.status, index=index)

        context = lookup.context
        opened = open_packet(context.keys, context.ivs, context.hp_key, context.largest, lookup.packet)
        status = PASS if opened.ok else TAG_FAIL
        self.counts[status] += 1
        if status == PASS and not lookup.cancelled:
            self.write_back(lookup.index, context.connection_id, opened.packet_number, opened.key_phase)
        key_update = int(opened.key_phase != context.phase)
        tuser = tuser_value(status, opened.key_phase, opened.number_length, lookup.index, key_update,
                            opened.reserved_set)
        return opened.header + opened.plaintext, tuser

    def process(self, packet):
        return self.complete(self.lookup(packet))

    def burst(self, packets):
        """Look every packet up, then complete them in order. Return their (output bytes, tuser)."""
        lookups = [self.lookup(packet) for packet in packets]
        return [self.complete(lookup) for lookup in lookups]

    def write_back(self, index, connection_id, packet_number, key_phase):
        context = self.contexts[index]
        if not context.valid or context.connection_id != connection_id:
            return False
        if packet_number <= context.largest:
            return False
        context.largest = packet_number
        context.phase = key_phase
        return True

    # context commands

    def install(self, index, context):
        """Install a connection as software does: CLEAR_VALID, WRITE words 0 to 7, SET_VALID."""
        self.clear_valid(index)
        for word, value in enumerate(context.words()[:8]):
            self.write_word(index, word, value)
        if context.valid:
            self.set_valid(index, context.largest, context.phase)

    def write_word(self, index, word, value):
        if not 0 <= word <= 7:
            raise ValueError("WRITE takes words 0 to 7")
        words = self.contexts[index].words()
        words[word] = value & ((1 << 128) - 1)
        self.contexts[index] = Context.from_words(words)

    def read_word(self, index, word):
        if word not in (6, 7, 8):
            raise ValueError("READ takes words 6, 7 and 8")
        return self.contexts[index].words()[word]

    def clear_valid(self, index):
        self.contexts[index].valid = False
        for lookup in self.in_flight:
            if lookup.index == index:
                lookup.cancelled = True

    def set_valid(self, index, largest, phase):
        context = self.contexts[index]
        if context.valid:
            return
        context.largest = largest & MASK62
        context.phase = phase & 1
        context.valid = True

    def core_reset(self):
        """rst_core_n: packets in flight are lost with their write-backs and the packet counters clear.

        Contexts are kept.
        """
        self.in_flight.clear()
        self.counts = [0, 0, 0, 0]

    def snapshot(self):
        self.snapshot_counts = [count & MASK32 for count in self.counts]
        return list(self.snapshot_counts)

    def command(self, value, stage=0):
        """Carry out a CTX_CMD value with the staging register and return (staging register, pslverr).

        An invalid command changes nothing and is answered with pslverr.
        """
        index = value & 0xFF
        word = (value >> 8) & 0xF
        code = (value >> 12) & 0x7
        if code == COMMAND_WRITE and word <= 7:
            self.write_word(index, word, stage)
        elif code == COMMAND_READ and word in (6, 7, 8):
            stage = self.read_word(index, word)
        elif code == COMMAND_CLEAR_VALID and word == 8:
            self.clear_valid(index)
        elif code == COMMAND_SET_VALID and word == 8:
            self.set_valid(index, stage & MASK62, (stage >> 62) & 1)
        elif code == COMMAND_SNAPSHOT:
            self.snapshot()
        else:
            return stage, True
        return stage, False
