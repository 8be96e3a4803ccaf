#!/usr/bin/env python3

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cryptography.hazmat.primitives import hashes
from cryptography.hazmat.primitives.ciphers import Cipher, algorithms
from cryptography.hazmat.primitives.ciphers.aead import ChaCha20Poly1305
from cryptography.hazmat.primitives.kdf.hkdf import HKDFExpand
from cryptography.hazmat.primitives.poly1305 import Poly1305

import qpe_model as qpe

# --inject-fault or QPE_MODEL_INJECT_FAULT=1 flips the last byte of every typed-in expected value, so
# that each vector check can be seen to fail.
INJECT_FAULT = os.environ.get("QPE_MODEL_INJECT_FAULT") == "1" or "--inject-fault" in sys.argv
SEED = int(os.environ.get("QPE_MODEL_SEED", "8439"))


def vector(text):
    data = bytes.fromhex(text.replace(":", " ").replace("\n", " ").replace(" ", ""))
    if INJECT_FAULT:
        data = data[:-1] + bytes([data[-1] ^ 0x01])
    return data


def flip(data, position, bit=0):
    output = bytearray(data)
    output[position] ^= 1 << bit
    return bytes(output)


def random_bytes(generator, length):
    return bytes(generator.getrandbits(8) for _ in range(length))


def random_context(generator, connection_id=None, largest=0, phase=0):
    return qpe.Context(
        key0=random_bytes(generator, 32),
        key1=random_bytes(generator, 32),
        hp_key=random_bytes(generator, 32),
        iv0=random_bytes(generator, 12),
        iv1=random_bytes(generator, 12),
        connection_id=connection_id or random_bytes(generator, 8),
        largest=largest,
        phase=phase,
        valid=True,
    )


def same_index_id(connection_id, change):
    """Another ID with the same index: byte 0 XOR change, byte 1 XOR change rotated right by one."""
    output = bytearray(connection_id)
    output[0] ^= change
    output[1] ^= qpe.rotl8(change, 7)
    return bytes(output)


def hkdf_expand_label(secret, label, length):
    info = length.to_bytes(2, "big") + bytes([len(b"tls13 " + label)]) + b"tls13 " + label + b"\x00"
    return HKDFExpand(hashes.SHA256(), length, info).derive(secret)


def reference_protect(key, iv, hp_key, connection_id, number, length, payload, phase):
    """Protect a short-header packet with the cryptography package alone."""
    header = bytes([0x40 | phase << 2 | (length - 1)]) + connection_id
    header += (number % (1 << (8 * length))).to_bytes(length, "big")
    nonce = bytes(x ^ y for x, y in zip(iv, number.to_bytes(12, "big")))
    packet = bytearray(header + ChaCha20Poly1305(key).encrypt(nonce, payload, header))

    offset = 1 + len(connection_id)
    sample = bytes(packet[offset + 4:offset + 20])
    mask = Cipher(algorithms.ChaCha20(hp_key, sample), mode=None).encryptor().update(bytes(5))
    packet[0] ^= mask[0] & 0x1F
    for i in range(length):
        packet[offset + i] ^= mask[1 + i]
    return bytes(packet)


class Rfc8439Vectors(unittest.TestCase):

    def test_block_function(self):
        # RFC 8439, section 2.3.2
        expected = vector("""
            10 f1 e7 e4 d1 3b 59 15 50 0f dd 1f a3 20 71 c4
            c7 d1 f4 c7 33 c0 68 03 04 22 aa 9a c3 d4 6c 4e
            d2 82 64 46 07 9f aa 09 14 c2 d7 05 d9 8b 02 a2
            b5 12 9c d1 de 16 4e b9 cb d0 83 e8 a2 50 3c 4e""")
        nonce = bytes.fromhex("000000090000004a00000000")
        self.assertEqual(qpe.chacha20_block(bytes(range(32)), 1, nonce), expected)

    def test_poly1305(self):
        # RFC 8439, section 2.5.2
        key = bytes.fromhex("85d6be7857556d337f4452fe42d506a80103808afb0db2fd4abff6af4149f51b")
        expected = vector("a8:06:1d:c1:30:51:36:c6:c2:2b:8b:af:0c:01:27:a9")
        self.assertEqual(qpe.poly1305_mac(key, b"Cryptographic Forum Research Group"), expected)

    def test_aead_encryption(self):
        # RFC 8439, section 2.8.2
        key = bytes(range(0x80, 0xA0))
        nonce = bytes.fromhex("070000004041424344454647")
        aad = bytes.fromhex("50515253c0c1c2c3c4c5c6c7")
        plaintext = (b"Ladies and Gentlemen of the class of '99: If I could offer you only one tip for "
                     b"the future, sunscreen would be it.")
        expected_key = vector("""
            7b ac 2b 25 2d b4 47 af 09 b6 7a 55 a4 e9 55 84
            0a e1 d6 73 10 75 d9 eb 2a 93 75 78 3e d5 53 ff""")
        expected_ciphertext = vector("""
            d3 1a 8d 34 64 8e 60 db 7b 86 af bc 53 ef 7e c2
            a4 ad ed 51 29 6e 08 fe a9 e2 b5 a7 36 ee 62 d6
            3d be a4 5e 8c a9 67 12 82 fa fb 69 da 92 72 8b
            1a 71 de 0a 9e 06 0b 29 05 d6 a5 b6 7e cd 3b 36
            92 dd bd 7f 2d 77 8b 8c 98 03 ae e3 28 09 1b 58
            fa b3 24 e4 fa d6 75 94 55 85 80 8b 48 31 d7 bc
            3f f4 de f0 8e 4b 7a 9d e5 76 d2 65 86 ce c6 4b
            61 16""")
        expected_tag = vector("1a:e1:0b:59:4f:09:e2:6a:7e:90:2e:cb:d0:60:06:91")

        self.assertEqual(qpe.poly1305_key(key, nonce), expected_key)
        ciphertext, tag = qpe.aead_encrypt(key, nonce, aad, plaintext)
        self.assertEqual(ciphertext, expected_ciphertext)
        self.assertEqual(tag, expected_tag)

        self.assertEqual(qpe.aead_decrypt(key, nonce, aad, ciphertext, tag), (plaintext, True))
        self.assertEqual(qpe.aead_decrypt(key, nonce, aad, ciphertext, flip(tag, 15)), (plaintext, False))
        self.assertFalse(qpe.aead_decrypt(key, nonce, flip(aad, 0), ciphertext, tag)[1])


class Rfc9001Vectors(unittest.TestCase):
    # RFC 9001, appendix A.5: ChaCha20-Poly1305 short header, zero-length connection ID
    secret = bytes.fromhex("9ac312a7f877468ebe69422748ad00a15443f18203a07d6060f688f30f21632b")
    number = 654360564

    def setUp(self):
        self.key = vector("c6d98ff3441c3fe1b2182094f69caa2ed4b716b65488960a7a984979fb23e1c8")
        self.iv = vector("e0459b3474bdd0e44a41c144")
        self.hp_key = vector("25a282b9e82f06f21f488917a4fc8f1b73573685608597d0efcb076b0ab7a7a4")
        self.packet = vector("4cfe4189655e5cd55c41f69080575d7999c25a5bfb")

    def test_key_derivation(self):
        self.assertEqual(hkdf_expand_label(self.secret, b"quic key", 32), self.key)
        self.assertEqual(hkdf_expand_label(self.secret, b"quic iv", 12), self.iv)
        self.assertEqual(hkdf_expand_label(self.secret, b"quic hp", 32), self.hp_key)

    def test_protection(self):
        self.assertEqual(qpe.packet_nonce(self.iv, self.number), vector("e0459b3474bdd0e46d417eb0"))
        ciphertext, tag = qpe.aead_encrypt(self.key, qpe.packet_nonce(self.iv, self.number),
                                           bytes.fromhex("4200bff4"), b"\x01")
        self.assertEqual(ciphertext + tag, vector("655e5cd55c41f69080575d7999c25a5bfb"))

        sample = vector("5e5cd55c41f69080575d7999c25a5bfb")
        self.assertEqual(bytes(self.packet[5:21]), sample)
        self.assertEqual(qpe.header_protection_mask(self.hp_key, sample), vector("aefefe7d03"))

        packet = qpe.protect_packet(self.key, self.iv, self.hp_key, b"", self.number, 3, b"\x01")
        self.assertEqual(packet[:4], vector("4cfe4189"))
        self.assertEqual(packet, self.packet)

    def test_removal(self):
        unmasked, length = qpe.remove_header_protection(self.hp_key, self.packet, id_length=0)
        self.assertEqual((unmasked[:4], length), (vector("4200bff4"), 3))

        opened = qpe.open_packet((self.key, self.key), (self.iv, self.iv), self.hp_key, self.number - 1,
                                 self.packet, id_length=0)
        self.assertEqual((opened.packet_number, opened.plaintext, opened.ok), (self.number, b"\x01", True))

    def test_protected_header_is_not_the_aad(self):
        nonce = qpe.packet_nonce(self.iv, self.number)
        ciphertext, tag = self.packet[4:-16], self.packet[-16:]
        self.assertTrue(qpe.aead_decrypt(self.key, nonce, bytes.fromhex("4200bff4"), ciphertext, tag)[1])
        self.assertFalse(qpe.aead_decrypt(self.key, nonce, self.packet[:4], ciphertext, tag)[1])


class PacketNumbers(unittest.TestCase):

    def test_rfc9000_examples(self):
        # RFC 9000, section 17.1
        self.assertEqual(qpe.decode_packet_number(0xA82F30EA, 0x9B32, 16), 0xA82F9B32)
        self.assertEqual(qpe.packet_number_length(0xAC5C02, 0xABE8B3), 2)
        self.assertEqual(qpe.packet_number_length(0xACE8FE, 0xABE8B3), 3)

    def test_length_boundaries(self):
        self.assertEqual(qpe.packet_number_length(128, 0), 1)
        self.assertEqual(qpe.packet_number_length(129, 0), 2)
        self.assertEqual(qpe.packet_number_length(0, None), 1)
        self.assertRaises(ValueError, qpe.packet_number_length, 1 << 31 + 1, 0)

    def test_window(self):
        generator = random.Random(SEED)
        for _ in range(2000):
            length = generator.randint(1, 4)
            half_window = 1 << (8 * length - 1)
            largest = generator.randrange(1 << generator.choice((8, 20, 40, 62)))
            number = largest + 1 + generator.randrange(-half_window + 1, half_window + 1)
            if not 0 <= number <= qpe.MASK62:
                continue
            truncated = number & ((1 << (8 * length)) - 1)
            self.assertEqual(qpe.decode_packet_number(largest, truncated, 8 * length), number)

    def test_nonce_takes_62_bits(self):
        iv = bytes(12)
        self.assertEqual(qpe.packet_nonce(iv, (1 << 64) - 1), bytes(4) + bytes.fromhex("3fffffffffffffff"))


class CryptographyCrossCheck(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(SEED)

    def test_block_function(self):
        for _ in range(50):
            key = random_bytes(self.generator, 32)
            counter = self.generator.getrandbits(32)
            nonce = random_bytes(self.generator, 12)
            reference = Cipher(algorithms.ChaCha20(key, counter.to_bytes(4, "little") + nonce), mode=None)
            self.assertEqual(qpe.chacha20_block(key, counter, nonce), reference.encryptor().update(bytes(64)))

    def test_poly1305(self):
        clamp_limit = bytes.fromhex("ffffff0ffcffff0ffcffff0ffcffff0f") + bytes([0xFF] * 16)
        cases = [(clamp_limit, bytes([0xFF] * 160))]
        for length in range(0, 100, 3):
            cases.append((random_bytes(self.generator, 32), random_bytes(self.generator, length)))
        for key, message in cases:
            self.assertEqual(qpe.poly1305_mac(key, message), Poly1305.generate_tag(key, message))

    def test_aead(self):
        for length in list(range(0, 70)) + [255, 256, 257, 1000, 1500]:
            key = random_bytes(self.generator, 32)
            nonce = random_bytes(self.generator, 12)
            aad = random_bytes(self.generator, self.generator.randint(0, 40))
            plaintext = random_bytes(self.generator, length)
            sealed = ChaCha20Poly1305(key).encrypt(nonce, plaintext, aad)
            ciphertext, tag = qpe.aead_encrypt(key, nonce, aad, plaintext)
            self.assertEqual(ciphertext + tag, sealed)
            self.assertEqual(qpe.aead_decrypt(key, nonce, aad, ciphertext, tag), (plaintext, True))

    def test_header_protection_mask(self):
        for _ in range(50):
            hp_key = random_bytes(self.generator, 32)
            sample = random_bytes(self.generator, 16)
            reference = Cipher(algorithms.ChaCha20(hp_key, sample), mode=None).encryptor().update(bytes(5))
            self.assertEqual(qpe.header_protection_mask(hp_key, sample), reference)


class ContextLayout(unittest.TestCase):

    def test_index_example(self):
        self.assertEqual(qpe.context_index(bytes.fromhex("8394c8f03e515708")), 0x16)

    def test_index_rotation(self):
        for position in range(8):
            connection_id = bytearray(8)
            connection_id[position] = 0x81
            self.assertEqual(qpe.context_index(bytes(connection_id)), qpe.rotl8(0x81, position))
        self.assertEqual(qpe.rotl8(0x81, 1), 0x03)
        identifier = bytes.fromhex("8394c8f03e515708")
        self.assertEqual(qpe.context_index(same_index_id(identifier, 0x5A)), 0x16)

    def test_words(self):
        context = qpe.Context(
            key0=bytes(range(0, 32)), key1=bytes(range(32, 64)), hp_key=bytes(range(64, 96)),
            iv0=bytes(range(96, 108)), iv1=bytes(range(108, 120)),
            connection_id=bytes.fromhex("8394c8f03e515708"), largest=(1 << 62) - 2, phase=1, valid=True)
        words = qpe.context_words(context)
        self.assertEqual(len(words), 9)
        self.assertEqual(words[0] & 0xFF, 0x00)
        self.assertEqual(words[1] >> 120, 31)
        self.assertEqual(words[4] & 0xFF, 64)
        self.assertEqual(words[6] & ((1 << 96) - 1), int.from_bytes(bytes(range(96, 108)), "little"))
        self.assertEqual(words[6] >> 96, 0xF0C89483)
        self.assertEqual(words[7] >> 96, 0x0857513E)
        self.assertEqual(words[8], (1 << 63) | (1 << 62) | ((1 << 62) - 2))
        self.assertEqual(qpe.Context.from_words(words), context)

    def test_register_values(self):
        self.assertEqual(qpe.ctx_cmd(0x16, 8, qpe.COMMAND_SET_VALID), 0x4816)
        self.assertEqual(qpe.stage_words(0x0123456789ABCDEF_FEDCBA9876543210),
                         [0x76543210, 0xFEDCBA98, 0x89ABCDEF, 0x01234567])
        self.assertEqual(qpe.tuser_value(qpe.TAG_FAIL, 1, 4, 0xA5), 0xA539)
        self.assertEqual(qpe.tuser_value(qpe.PASS, 1, 2, 0x5A, key_update=1), 0x5A58)
        self.assertEqual(qpe.tuser_value(qpe.TAG_FAIL, 0, 1, 0x01, reserved_set=1), 0x0181)
        self.assertEqual(qpe.id_value(4), 0x51500204)

    def test_stream_words(self):
        for length in range(1, 10):
            data = bytes(range(1, length + 1))
            words = qpe.axis_words(data, tuser=0x1234)
            self.assertEqual(len(words), (length + 3) // 4)
            self.assertEqual(words[-1][1], (1 << (length - (len(words) - 1) * 4)) - 1)
            self.assertEqual([word[3] for word in words], [0] * (len(words) - 1) + [0x1234])
            self.assertEqual(qpe.axis_bytes(words), data)
        self.assertEqual(qpe.axis_bytes([(0x44332211, 0x0, 1)]), b"\x11")
        self.assertEqual(qpe.axis_bytes([(0x44332211, 0x5, 1)]), b"\x11\x22\x33")
        two_words = [(0x44332211, 0x0, 0), (0x88776655, 0x2, 1)]
        self.assertEqual(qpe.axis_bytes(two_words), bytes.fromhex("112233445566"))


class BlockModel(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(SEED)
        self.block = qpe.Block()

    def install(self, context):
        self.block.install(context.index, context)
        return context

    def assert_unmodified(self, packet, status, index=0):
        self.assertEqual(self.block.process(packet), (packet, qpe.tuser_value(status, index=index)))

    def test_round_trip(self):
        contexts = []
        while len(contexts) < 6:
            context = random_context(self.generator, largest=self.generator.randrange(1 << 40))
            if all(context.index != other.index for other in contexts):
                contexts.append(self.install(context))

        for _ in range(150):
            context = self.generator.choice(contexts)
            stored = self.block.contexts[context.index]
            length = self.generator.randint(1, 4)
            half_window = 1 << (8 * length - 1)
            number = stored.largest + self.generator.randint(-half_window + 2, half_window)
            phase = self.generator.randint(0, 1)
            payload_length = self.generator.choice((0, 1, 3, 16, 64, 256, 1400)) + 4 - length
            payload = random_bytes(self.generator, payload_length)

            packet = qpe.build_packet(context, phase, number, length, payload)
            reference = reference_protect(context.keys[phase], context.ivs[phase], context.hp_key,
                                          context.connection_id, number, length, payload, phase)
            self.assertEqual(packet, reference)

            largest_before = stored.largest
            phase_before = stored.phase
            output, tuser = self.block.process(packet)
            header = bytes([0x40 | phase << 2 | (length - 1)]) + context.connection_id
            header += (number & ((1 << (8 * length)) - 1)).to_bytes(length, "big")
            self.assertEqual(output, header + payload)
            self.assertEqual(len(output), len(packet) - 16)
            key_update = phase != phase_before
            self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, phase, length, context.index, key_update))
            self.assertEqual(stored.largest, max(largest_before, number))

    def test_shortest_packet(self):
        context = self.install(random_context(self.generator))
        packet = qpe.build_packet(context, 0, 1, 4, b"")
        self.assertEqual(len(packet), qpe.MIN_PACKET_LENGTH)
        output, tuser = self.block.process(packet)
        self.assertEqual((len(output), tuser & 7), (13, qpe.PASS))
        self.assert_unmodified(packet[:28], qpe.MALFORMED)

    def test_misses(self):
        context = random_context(self.generator)
        packet = qpe.build_packet(context, 0, 5, 1, b"payload")
        self.assert_unmodified(packet, qpe.MISS, context.index)

        self.install(context)
        other_id = same_index_id(context.connection_id, 1)
        other = qpe.build_packet(context, 0, 5, 1, b"payload", connection_id=other_id)
        self.assert_unmodified(other, qpe.MISS, context.index)

        self.block.clear_valid(context.index)
        self.assert_unmodified(packet, qpe.MISS, context.index)
        self.assertEqual(self.block.counts, [0, 0, 3, 0])

    def test_malformed(self):
        context = self.install(random_context(self.generator))
        packet = qpe.build_packet(context, 0, 5, 1, bytes(40))
        self.assert_unmodified(flip(packet, 0, 7), qpe.MALFORMED)
        self.assert_unmodified(flip(packet, 0, 6), qpe.MALFORMED)
        self.assert_unmodified(packet[:12], qpe.MALFORMED)
        self.assert_unmodified(b"\x40", qpe.MALFORMED)
        self.assertEqual(self.block.contexts[context.index].largest, 0)
        self.assertEqual(self.block.counts, [0, 0, 0, 4])

    def test_tag_failures(self):
        context = self.install(random_context(self.generator, largest=1000))
        payload = random_bytes(self.generator, 100)
        packet = qpe.build_packet(context, 0, 1001, 2, payload)
        expected_header = bytes([0x41]) + context.connection_id + (1001).to_bytes(2, "big")
        tuser = qpe.tuser_value(qpe.TAG_FAIL, 0, 2, context.index)

        self.assertEqual(self.block.process(flip(packet, 40, 3)), (expected_header + flip(payload, 29, 3), tuser))
        self.assertEqual(self.block.process(flip(packet, len(packet) - 1)), (expected_header + payload, tuser))
        self.assertEqual(self.block.process(flip(packet, 10))[1], tuser)
        self.assertEqual(self.block.contexts[context.index].largest, 1000)

        other_index = qpe.context_index(flip(context.connection_id, 4))
        self.assertEqual(self.block.process(flip(packet, 5))[1], qpe.tuser_value(qpe.MISS, index=other_index))

        wrong_slot = qpe.build_packet(context, 1, 1001, 2, payload, first_byte=0x41)
        self.assertEqual(self.block.process(wrong_slot)[1], tuser)
        self.assertEqual(self.block.process(packet)[1], qpe.tuser_value(qpe.PASS, 0, 2, context.index))
        self.assertEqual(self.block.contexts[context.index].largest, 1001)

    def test_protected_header_is_not_the_aad(self):
        context = random_context(self.generator, largest=300)
        packet = qpe.build_packet(context, 0, 301, 2, b"eight-byte connection ID")
        unmasked, length = qpe.remove_header_protection(context.hp_key, packet)
        header_length = 9 + length
        nonce = qpe.packet_nonce(context.iv0, 301)
        ciphertext, tag = packet[header_length:-16], packet[-16:]
        self.assertNotEqual(unmasked[:header_length], packet[:header_length])
        self.assertTrue(qpe.aead_decrypt(context.key0, nonce, unmasked[:header_length], ciphertext, tag)[1])
        self.assertFalse(qpe.aead_decrypt(context.key0, nonce, packet[:header_length], ciphertext, tag)[1])

    def test_write_back_rules(self):
        context = self.install(random_context(self.generator, largest=500))
        stored = self.block.contexts[context.index]

        self.block.process(qpe.build_packet(context, 1, 510, 2, b"later"))
        self.assertEqual((stored.largest, stored.phase), (510, 1))

        self.assertEqual(self.block.process(qpe.build_packet(context, 0, 505, 2, b"older"))[1] & 7, qpe.PASS)
        self.assertEqual((stored.largest, stored.phase), (510, 1))

        self.assertEqual(self.block.process(qpe.build_packet(context, 0, 510, 2, b"replay"))[1] & 7, qpe.PASS)
        self.assertEqual((stored.largest, stored.phase), (510, 1))

        failed = flip(qpe.build_packet(context, 0, 520, 2, b"forged"), 20)
        self.assertEqual(self.block.process(failed)[1] & 7, qpe.TAG_FAIL)
        self.assertEqual((stored.largest, stored.phase), (510, 1))

        self.block.process(qpe.build_packet(context, 0, 511, 2, b"next"))
        self.assertEqual((stored.largest, stored.phase), (511, 0))
        self.assertEqual(self.block.counts, [4, 1, 0, 0])

    def test_key_update(self):
        context = self.install(random_context(self.generator, largest=40))
        update = random_context(self.generator, connection_id=context.connection_id)
        words = update.words()
        for word in (2, 3, 7):
            self.block.write_word(context.index, word, words[word])
        updated = self.block.contexts[context.index]
        self.assertEqual((updated.key1, updated.iv1), (update.key1, update.iv1))
        self.assertEqual((updated.key0, updated.valid), (context.key0, True))

        new_keys = qpe.build_packet(updated, 1, 41, 1, b"new keys")
        self.assertEqual(self.block.process(new_keys)[1] & 15, qpe.PASS | 8)
        self.assertEqual((updated.largest, updated.phase), (41, 1))
        self.assertEqual(self.block.process(qpe.build_packet(updated, 0, 39, 1, b"old keys"))[1] & 15, qpe.PASS)
        self.assertEqual(self.block.process(qpe.build_packet(context, 1, 42, 1, b"stale"))[1] & 7, qpe.TAG_FAIL)
        self.assertEqual((updated.largest, updated.phase), (41, 1))

    def test_lookup_reads_older_state(self):
        context = self.install(random_context(self.generator, largest=100))
        first = qpe.build_packet(context, 0, 250, 2, b"first")
        second = qpe.build_packet(context, 0, 260, 1, b"second")

        self.block.process(first)
        self.assertEqual(self.block.process(second)[1] & 7, qpe.PASS)

        self.block.clear_valid(context.index)
        self.block.set_valid(context.index, 100, 0)
        early = self.block.lookup(first)
        late = self.block.lookup(second)
        self.assertEqual(self.block.complete(early)[1] & 7, qpe.PASS)
        self.assertEqual(self.block.complete(late)[1] & 7, qpe.TAG_FAIL)
        self.assertEqual(self.block.contexts[context.index].largest, 250)

    def test_in_flight_write_backs(self):
        context = self.install(random_context(self.generator, largest=10))
        lookups = [self.block.lookup(qpe.build_packet(context, 0, number, 1, b"four")) for number in (12, 11, 13)]
        for lookup in lookups:
            self.assertEqual(self.block.complete(lookup)[1] & 7, qpe.PASS)
        self.assertEqual(self.block.contexts[context.index].largest, 13)

    def test_evict_and_reinstall(self):
        old = self.install(random_context(self.generator, largest=70000))
        new = random_context(self.generator, connection_id=same_index_id(old.connection_id, 0x11))
        self.assertEqual(new.index, old.index)

        held = self.block.lookup(qpe.build_packet(old, 0, 70001, 2, b"held under back-pressure"))
        self.block.install(new.index, new)
        output, tuser = self.block.complete(held)
        self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, 0, 2, old.index))
        self.assertEqual(output[11:], b"held under back-pressure")
        self.assertEqual(self.block.contexts[new.index].largest, 0)
        self.assertEqual(self.block.process(qpe.build_packet(new, 0, 3, 1, b"three"))[1] & 7, qpe.PASS)

        self.assertEqual(qpe.decode_packet_number(70001, 3, 8), 69891)
        self.block.clear_valid(new.index)
        self.block.set_valid(new.index, 70001, 0)
        self.assertEqual(self.block.process(qpe.build_packet(new, 0, 4, 1, b"four"))[1] & 7, qpe.TAG_FAIL)

    def test_clear_valid_cancels_write_back(self):
        context = self.install(random_context(self.generator, largest=70000))
        held = self.block.lookup(qpe.build_packet(context, 0, 70001, 2, b"same connection"))
        context.largest = 0
        self.block.install(context.index, context)
        self.assertEqual(self.block.complete(held)[1] & 7, qpe.PASS)
        self.assertEqual(self.block.contexts[context.index].largest, 0)

        after = self.block.lookup(qpe.build_packet(context, 0, 5, 1, b"looked up later"))
        self.assertEqual(self.block.complete(after)[1] & 7, qpe.PASS)
        self.assertEqual(self.block.contexts[context.index].largest, 5)

    def test_set_valid_at_valid_context(self):
        context = self.install(random_context(self.generator, largest=300, phase=1))
        stored = self.block.contexts[context.index]
        self.block.process(qpe.build_packet(context, 1, 305, 2, b"raised"))
        self.assertEqual((stored.largest, stored.phase), (305, 1))

        self.block.set_valid(context.index, 300, 1)
        self.assertEqual((stored.largest, stored.phase, stored.valid), (305, 1, True))
        self.assertEqual(self.block.command(qpe.ctx_cmd(context.index, 8, qpe.COMMAND_SET_VALID), 7), (7, False))
        self.assertEqual(self.block.read_word(context.index, 8), 305 | 3 << 62)

        self.block.clear_valid(context.index)
        self.block.set_valid(context.index, 7, 0)
        self.assertEqual(self.block.read_word(context.index, 8), 7 | 1 << 63)

    def test_write_back_checks_id(self):
        old = self.install(random_context(self.generator, largest=20))
        held = self.block.lookup(qpe.build_packet(old, 0, 21, 1, b"held"))
        new = random_context(self.generator, connection_id=same_index_id(old.connection_id, 0x80))
        for word, value in enumerate(new.words()[:8]):
            self.block.write_word(old.index, word, value)
        self.assertEqual(self.block.complete(held)[1] & 7, qpe.PASS)
        self.assertEqual(self.block.contexts[old.index].largest, 20)
        self.assertFalse(self.block.write_back(old.index, old.connection_id, 30, 1))
        self.assertTrue(self.block.write_back(old.index, new.connection_id, 30, 1))

        self.block.clear_valid(old.index)
        self.assertFalse(self.block.write_back(old.index, new.connection_id, 40, 0))
        self.assertEqual(self.block.read_word(old.index, 8), (30 | 1 << 62))

    def test_commands(self):
        context = random_context(self.generator)
        index = context.index
        for word, value in enumerate(context.words()[:8]):
            self.assertEqual(self.block.command(qpe.ctx_cmd(index, word, qpe.COMMAND_WRITE), value), (value, False))
        state = 77 | 1 << 62
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 8, qpe.COMMAND_SET_VALID), state), (state, False))
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 8, qpe.COMMAND_READ), 0)[0], 77 | 3 << 62)
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 8, qpe.COMMAND_SET_VALID), 99), (99, False))
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 8, qpe.COMMAND_READ), 0)[0], 77 | 3 << 62)
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 6, qpe.COMMAND_READ), 0)[0], context.words()[6])
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 0, qpe.COMMAND_READ), 5), (5, True))
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 8, qpe.COMMAND_WRITE), 5), (5, True))
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 8, 6), 5), (5, True))
        self.assertEqual(self.block.command(qpe.ctx_cmd(index, 7, qpe.COMMAND_CLEAR_VALID), 5), (5, True))

        self.block.process(qpe.build_packet(self.block.contexts[index], 1, 78, 1, b"counted"))
        self.block.process(b"short")
        self.assertEqual(self.block.snapshot_counts, [0, 0, 0, 0])
        self.block.command(qpe.ctx_cmd(0, 0, qpe.COMMAND_SNAPSHOT))
        self.assertEqual(self.block.snapshot_counts, [1, 0, 0, 1])
        self.block.command(qpe.ctx_cmd(index, 8, qpe.COMMAND_CLEAR_VALID))
        self.assertEqual(self.block.read_word(index, 8), 78 | 1 << 62)

        self.block.core_reset()
        self.assertEqual(self.block.counts, [0, 0, 0, 0])
        self.assertEqual(self.block.read_word(index, 8), 78 | 1 << 62)

    def test_apb_install_writes(self):
        context = random_context(self.generator, largest=0x123456789, phase=1)
        writes = qpe.apb_install_writes(context)
        self.assertEqual(len(writes), 1 + 8 * 5 + 3)
        self.assertEqual(writes[0], (0x020, 0x3800 | context.index))
        self.assertEqual(writes[-3:], [(0x010, 0x23456789), (0x014, 0xC0000001), (0x020, 0x4800 | context.index)])

        stage = [0, 0, 0, 0]
        for address, data in writes:
            if address == qpe.REGISTER_CTX_CMD:
                value = sum(part << (32 * i) for i, part in enumerate(stage))
                self.assertFalse(self.block.command(data, value)[1])
            else:
                stage[qpe.REGISTER_STAGE.index(address)] = data
        self.assertEqual(self.block.contexts[context.index], context)
        self.assertEqual(qpe.apb_install_writes(qpe.Context())[-1], (0x020, 0x1700))


class StatusFlags(unittest.TestCase):

    def setUp(self):
        self.generator = random.Random(SEED + 1)
        self.block = qpe.Block()

    def install(self, context):
        self.block.install(context.index, context)
        return self.block.contexts[context.index]

    def packet(self, context, phase, number, reserved=0, length=2):
        return qpe.build_packet(context, phase, number, length, random_bytes(self.generator, 24), reserved=reserved)

    def flags(self, tuser):
        return tuser >> 6 & 3

    def test_reserved_set(self):
        context = random_context(self.generator, largest=1000)
        stored = self.install(context)
        for reserved in range(4):
            packet = self.packet(context, 0, 1001 + reserved, reserved)
            output, tuser = self.block.process(packet)
            self.assertEqual(output[0] >> 3 & 3, reserved)
            self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, 0, 2, context.index, 0, reserved != 0))
            failed = self.block.process(flip(packet, len(packet) - 1))[1]
            self.assertEqual(failed, qpe.tuser_value(qpe.TAG_FAIL, 0, 2, context.index, 0, reserved != 0))
        self.assertEqual((stored.largest, stored.phase), (1004, 0))

    def test_forged_header_bits(self):
        context = random_context(self.generator, largest=50, phase=1)
        self.install(context)
        packet = self.packet(context, 1, 51)
        self.assertEqual(self.block.process(flip(packet, 0, 2))[1], qpe.tuser_value(qpe.TAG_FAIL, 0, 2, context.index, 1))
        self.assertEqual(self.block.process(flip(packet, 0, 4))[1],
                         qpe.tuser_value(qpe.TAG_FAIL, 1, 2, context.index, 0, 1))
        self.assertEqual(self.block.process(packet)[1], qpe.tuser_value(qpe.PASS, 1, 2, context.index))

    def test_zero_without_decryption(self):
        context = random_context(self.generator, largest=700, phase=1)
        self.install(context)
        flagged = self.packet(context, 0, 690, reserved=3)
        self.assertEqual(self.block.process(flagged)[1] >> 6 & 3, 3)

        other = qpe.build_packet(context, 0, 691, 2, bytes(24), reserved=3,
                                 connection_id=same_index_id(context.connection_id, 0x21))
        self.assertEqual(self.block.process(other)[1], qpe.tuser_value(qpe.MISS, index=context.index))
        for malformed in (flagged[:28], flip(flagged, 0, 6), flip(flagged, 0, 7)):
            self.assertEqual(self.block.process(malformed), (malformed, qpe.MALFORMED))

        self.block.clear_valid(context.index)
        self.assertEqual(self.block.process(flagged)[1], qpe.tuser_value(qpe.MISS, index=context.index))
        self.assertEqual(self.block.read_word(context.index, 8), 700 | 1 << 62)

    def test_burst_during_key_update(self):
        context = random_context(self.generator, largest=100)
        stored = self.install(context)
        results = self.block.burst([self.packet(context, 1, 101), self.packet(context, 1, 102),
                                    self.packet(context, 0, 99), self.packet(context, 1, 98)])
        self.assertEqual([tuser & 7 for _, tuser in results], [qpe.PASS] * 4)
        self.assertEqual([self.flags(tuser) for _, tuser in results], [1, 1, 0, 1])
        self.assertEqual((stored.largest, stored.phase), (102, 1))

        self.assertEqual(self.flags(self.block.process(self.packet(context, 0, 97))[1]), 1)
        self.assertEqual(self.flags(self.block.process(self.packet(context, 1, 103))[1]), 0)
        self.assertEqual((stored.largest, stored.phase), (103, 1))

    def test_smaller_number_keeps_flag(self):
        context = random_context(self.generator, largest=100)
        stored = self.install(context)
        for number, flag, phase in ((95, 1, 0), (100, 1, 0), (101, 1, 1), (102, 0, 1)):
            output, tuser = self.block.process(self.packet(context, 1, number))
            self.assertEqual((tuser & 7, self.flags(tuser), stored.phase), (qpe.PASS, flag, phase))

    def test_failed_tag_writes_nothing(self):
        context = random_context(self.generator, largest=100)
        stored = self.install(context)
        forged = flip(self.packet(context, 1, 150), 30)
        self.assertEqual(self.block.process(forged)[1], qpe.tuser_value(qpe.TAG_FAIL, 1, 2, context.index, 1))
        self.assertEqual(self.flags(self.block.process(self.packet(context, 1, 151))[1]), 1)
        self.assertEqual((stored.largest, stored.phase), (151, 1))

    def test_clear_valid_keeps_flags(self):
        context = random_context(self.generator, largest=300, phase=1)
        self.install(context)
        held = [self.block.lookup(self.packet(context, 0, number, reserved=number & 3)) for number in (301, 302)]
        self.block.clear_valid(context.index)
        for lookup, number in zip(held, (301, 302)):
            tuser = self.block.complete(lookup)[1]
            self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, 0, 2, context.index, 1, number & 3 != 0))
        self.assertEqual(self.block.read_word(context.index, 8), 300 | 1 << 62)
        late = self.packet(context, 0, 303, reserved=2)
        self.assertEqual(self.block.process(late)[1], qpe.tuser_value(qpe.MISS, index=context.index))

    def test_set_valid_phase(self):
        context = random_context(self.generator)
        stored = self.install(context)
        for phase in (0, 1):
            self.block.clear_valid(context.index)
            self.block.set_valid(context.index, 10, phase)
            self.assertEqual(self.flags(self.block.process(self.packet(context, phase, 11))[1]), 0)
            self.assertEqual(self.flags(self.block.process(self.packet(context, 1 - phase, 9))[1]), 1)
            self.assertEqual(stored.phase, phase)
            self.assertEqual(self.flags(self.block.process(self.packet(context, 1 - phase, 12))[1]), 1)
            self.assertEqual(self.flags(self.block.process(self.packet(context, 1 - phase, 13))[1]), 0)
            self.assertEqual((stored.largest, stored.phase), (13, 1 - phase))

    def test_miss_at_index_of_other_phase(self):
        old = random_context(self.generator, largest=40, phase=1)
        self.install(old)
        new = random_context(self.generator, connection_id=same_index_id(old.connection_id, 0x42), largest=40)
        self.install(new)
        tuser = self.block.process(self.packet(old, 0, 41, reserved=1))[1]
        self.assertEqual(tuser, qpe.tuser_value(qpe.MISS, index=old.index))
        self.assertEqual(self.flags(self.block.process(self.packet(new, 1, 39))[1]), 1)


if __name__ == "__main__":
    if "--inject-fault" in sys.argv:
        sys.argv.remove("--inject-fault")
    unittest.main(verbosity=2)
