--- a/model/qpe_model.py
+++ b/model/qpe_model.py
@@ -36,6 +36,8 @@
 REGISTER_CTX_STATUS = 0x024
 REGISTER_COUNT = (0x030, 0x034, 0x038, 0x03C)
 
+ID_VERSION = 2
+
 
 # chacha20
 
@@ -254,6 +256,10 @@
     number_length: int
     key_phase: int
 
+    @property
+    def reserved_set(self):
+        return int(self.header[0] & 0x18 != 0)
+
 
 def open_packet(keys, ivs, hp_key, largest, packet, id_length=ID_LENGTH):
     """Remove header and packet protection with the key slot that the key-phase bit selects."""
@@ -380,10 +386,16 @@
     return writes
 
 
-def tuser_value(status, key_phase=0, number_length=0, index=0):
+def id_value(engines):
+    """Return the ID register: 0x5150, the version and the number of ChaCha20 engines."""
+    return 0x5150 << 16 | ID_VERSION << 8 | (engines & 0xF)
+
+
+def tuser_value(status, key_phase=0, number_length=0, index=0, key_update=0, reserved_set=0):
     """Pack the tuser status of the last word. number_length is in bytes (0 for none)."""
     length_field = number_length - 1 if number_length else 0
-    return (status & 7) | (key_phase & 1) << 3 | (length_field & 3) << 4 | (index & 0xFF) << 8
+    return ((status & 7) | (key_phase & 1) << 3 | (length_field & 3) << 4 | (key_update & 1) << 6
+            | (reserved_set & 1) << 7 | (index & 0xFF) << 8)
 
 
 def build_packet(context, phase, packet_number, number_length, payload, largest_for_encoding=None,
@@ -448,10 +460,16 @@
 class Block:
     """The block as seen at its ports: 256 contexts, context commands and the packet transform.
 
-    process() handles one packet from lookup to write-back. A testbench that keeps several packets in
-    flight calls lookup() for each as it is looked up and complete() as it leaves, so a later packet
-    can read the state from before an earlier packet's write-back, and CLEAR_VALID cancels the
-    write-backs of packets already looked up.
+    A lookup reads the context as it stands when lookup() is called. Its state word then holds the
+    write-back of every packet completed before that call and of no packet still in flight (looked up
+    and not yet completed), since a packet writes back in complete(), after its tag check. The caller
+    orders the calls as the block orders lookups and write-backs. process() looks a packet up and
+    completes it at once, for a packet looked up after every packet before it has written back.
+    burst() looks several packets up before the first of them completes, for packets that are in
+    flight together, and lookup() with a later complete() does the same one packet at a time. Each
+    packet's packet-number window and key_update flag follow from the state that its own lookup read,
+    and a context command acts between the calls at which it is carried out, so CLEAR_VALID cancels
+    the write-backs of packets already looked up.
     """
     contexts: list = field(default_factory=lambda: [Context() for _ in range(CONTEXT_COUNT)])
     counts: list = field(default_factory=lambda: [0, 0, 0, 0])
@@ -489,12 +507,19 @@
         self.counts[status] += 1
         if status == PASS and not lookup.cancelled:
             self.write_back(lookup.index, context.connection_id, opened.packet_number, opened.key_phase)
-        tuser = tuser_value(status, opened.key_phase, opened.number_length, lookup.index)
+        key_update = int(opened.key_phase != context.phase)
+        tuser = tuser_value(status, opened.key_phase, opened.number_length, lookup.index, key_update,
+                            opened.reserved_set)
         return opened.header + opened.plaintext, tuser
 
     def process(self, packet):
         return self.complete(self.lookup(packet))
 
+    def burst(self, packets):
+        """Look every packet up, then complete them in order. Return their (output bytes, tuser)."""
+        lookups = [self.lookup(packet) for packet in packets]
+        return [self.complete(lookup) for lookup in lookups]
+
     def write_back(self, index, connection_id, packet_number, key_phase):
         context = self.contexts[index]
         if not context.valid or context.connection_id != connection_id:
--- a/model/test_qpe_model.py
+++ b/model/test_qpe_model.py
@@ -281,6 +281,9 @@
         self.assertEqual(qpe.stage_words(0x0123456789ABCDEF_FEDCBA9876543210),
                          [0x76543210, 0xFEDCBA98, 0x89ABCDEF, 0x01234567])
         self.assertEqual(qpe.tuser_value(qpe.TAG_FAIL, 1, 4, 0xA5), 0xA539)
+        self.assertEqual(qpe.tuser_value(qpe.PASS, 1, 2, 0x5A, key_update=1), 0x5A58)
+        self.assertEqual(qpe.tuser_value(qpe.TAG_FAIL, 0, 1, 0x01, reserved_set=1), 0x0181)
+        self.assertEqual(qpe.id_value(4), 0x51500204)
 
     def test_stream_words(self):
         for length in range(1, 10):
@@ -332,12 +335,14 @@
             self.assertEqual(packet, reference)
 
             largest_before = stored.largest
+            phase_before = stored.phase
             output, tuser = self.block.process(packet)
             header = bytes([0x40 | phase << 2 | (length - 1)]) + context.connection_id
             header += (number & ((1 << (8 * length)) - 1)).to_bytes(length, "big")
             self.assertEqual(output, header + payload)
             self.assertEqual(len(output), len(packet) - 16)
-            self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, phase, length, context.index))
+            key_update = phase != phase_before
+            self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, phase, length, context.index, key_update))
             self.assertEqual(stored.largest, max(largest_before, number))
 
     def test_shortest_packet(self):
@@ -570,6 +575,122 @@
         self.assertEqual(qpe.apb_install_writes(qpe.Context())[-1], (0x020, 0x1700))
 
 
+class StatusFlags(unittest.TestCase):
+
+    def setUp(self):
+        self.generator = random.Random(SEED + 1)
+        self.block = qpe.Block()
+
+    def install(self, context):
+        self.block.install(context.index, context)
+        return self.block.contexts[context.index]
+
+    def packet(self, context, phase, number, reserved=0, length=2):
+        return qpe.build_packet(context, phase, number, length, random_bytes(self.generator, 24), reserved=reserved)
+
+    def flags(self, tuser):
+        return tuser >> 6 & 3
+
+    def test_reserved_set(self):
+        context = random_context(self.generator, largest=1000)
+        stored = self.install(context)
+        for reserved in range(4):
+            packet = self.packet(context, 0, 1001 + reserved, reserved)
+            output, tuser = self.block.process(packet)
+            self.assertEqual(output[0] >> 3 & 3, reserved)
+            self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, 0, 2, context.index, 0, reserved != 0))
+            failed = self.block.process(flip(packet, len(packet) - 1))[1]
+            self.assertEqual(failed, qpe.tuser_value(qpe.TAG_FAIL, 0, 2, context.index, 0, reserved != 0))
+        self.assertEqual((stored.largest, stored.phase), (1004, 0))
+
+    def test_forged_header_bits(self):
+        context = random_context(self.generator, largest=50, phase=1)
+        self.install(context)
+        packet = self.packet(context, 1, 51)
+        self.assertEqual(self.block.process(flip(packet, 0, 2))[1], qpe.tuser_value(qpe.TAG_FAIL, 0, 2, context.index, 1))
+        self.assertEqual(self.block.process(flip(packet, 0, 4))[1],
+                         qpe.tuser_value(qpe.TAG_FAIL, 1, 2, context.index, 0, 1))
+        self.assertEqual(self.block.process(packet)[1], qpe.tuser_value(qpe.PASS, 1, 2, context.index))
+
+    def test_zero_without_decryption(self):
+        context = random_context(self.generator, largest=700, phase=1)
+        self.install(context)
+        flagged = self.packet(context, 0, 690, reserved=3)
+        self.assertEqual(self.block.process(flagged)[1] >> 6 & 3, 3)
+
+        other = qpe.build_packet(context, 0, 691, 2, bytes(24), reserved=3,
+                                 connection_id=same_index_id(context.connection_id, 0x21))
+        self.assertEqual(self.block.process(other)[1], qpe.tuser_value(qpe.MISS, index=context.index))
+        for malformed in (flagged[:28], flip(flagged, 0, 6), flip(flagged, 0, 7)):
+            self.assertEqual(self.block.process(malformed), (malformed, qpe.MALFORMED))
+
+        self.block.clear_valid(context.index)
+        self.assertEqual(self.block.process(flagged)[1], qpe.tuser_value(qpe.MISS, index=context.index))
+        self.assertEqual(self.block.read_word(context.index, 8), 700 | 1 << 62)
+
+    def test_burst_during_key_update(self):
+        context = random_context(self.generator, largest=100)
+        stored = self.install(context)
+        results = self.block.burst([self.packet(context, 1, 101), self.packet(context, 1, 102),
+                                    self.packet(context, 0, 99), self.packet(context, 1, 98)])
+        self.assertEqual([tuser & 7 for _, tuser in results], [qpe.PASS] * 4)
+        self.assertEqual([self.flags(tuser) for _, tuser in results], [1, 1, 0, 1])
+        self.assertEqual((stored.largest, stored.phase), (102, 1))
+
+        self.assertEqual(self.flags(self.block.process(self.packet(context, 0, 97))[1]), 1)
+        self.assertEqual(self.flags(self.block.process(self.packet(context, 1, 103))[1]), 0)
+        self.assertEqual((stored.largest, stored.phase), (103, 1))
+
+    def test_smaller_number_keeps_flag(self):
+        context = random_context(self.generator, largest=100)
+        stored = self.install(context)
+        for number, flag, phase in ((95, 1, 0), (100, 1, 0), (101, 1, 1), (102, 0, 1)):
+            output, tuser = self.block.process(self.packet(context, 1, number))
+            self.assertEqual((tuser & 7, self.flags(tuser), stored.phase), (qpe.PASS, flag, phase))
+
+    def test_failed_tag_writes_nothing(self):
+        context = random_context(self.generator, largest=100)
+        stored = self.install(context)
+        forged = flip(self.packet(context, 1, 150), 30)
+        self.assertEqual(self.block.process(forged)[1], qpe.tuser_value(qpe.TAG_FAIL, 1, 2, context.index, 1))
+        self.assertEqual(self.flags(self.block.process(self.packet(context, 1, 151))[1]), 1)
+        self.assertEqual((stored.largest, stored.phase), (151, 1))
+
+    def test_clear_valid_keeps_flags(self):
+        context = random_context(self.generator, largest=300, phase=1)
+        self.install(context)
+        held = [self.block.lookup(self.packet(context, 0, number, reserved=number & 3)) for number in (301, 302)]
+        self.block.clear_valid(context.index)
+        for lookup, number in zip(held, (301, 302)):
+            tuser = self.block.complete(lookup)[1]
+            self.assertEqual(tuser, qpe.tuser_value(qpe.PASS, 0, 2, context.index, 1, number & 3 != 0))
+        self.assertEqual(self.block.read_word(context.index, 8), 300 | 1 << 62)
+        late = self.packet(context, 0, 303, reserved=2)
+        self.assertEqual(self.block.process(late)[1], qpe.tuser_value(qpe.MISS, index=context.index))
+
+    def test_set_valid_phase(self):
+        context = random_context(self.generator)
+        stored = self.install(context)
+        for phase in (0, 1):
+            self.block.clear_valid(context.index)
+            self.block.set_valid(context.index, 10, phase)
+            self.assertEqual(self.flags(self.block.process(self.packet(context, phase, 11))[1]), 0)
+            self.assertEqual(self.flags(self.block.process(self.packet(context, 1 - phase, 9))[1]), 1)
+            self.assertEqual(stored.phase, phase)
+            self.assertEqual(self.flags(self.block.process(self.packet(context, 1 - phase, 12))[1]), 1)
+            self.assertEqual(self.flags(self.block.process(self.packet(context, 1 - phase, 13))[1]), 0)
+            self.assertEqual((stored.largest, stored.phase), (13, 1 - phase))
+
+    def test_miss_at_index_of_other_phase(self):
+        old = random_context(self.generator, largest=40, phase=1)
+        self.install(old)
+        new = random_context(self.generator, connection_id=same_index_id(old.connection_id, 0x42), largest=40)
+        self.install(new)
+        tuser = self.block.process(self.packet(old, 0, 41, reserved=1))[1]
+        self.assertEqual(tuser, qpe.tuser_value(qpe.MISS, index=old.index))
+        self.assertEqual(self.flags(self.block.process(self.packet(new, 1, 39))[1]), 1)
+
+
 if __name__ == "__main__":
     if "--inject-fault" in sys.argv:
         sys.argv.remove("--inject-fault")
