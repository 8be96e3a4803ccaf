Throughput probe at 257-byte payloads (throughput_257_probe)
============================================================

The specification asks for 25 Gb/s with four engines for payloads of 256 bytes and up, and the bench's workload run
measures it at 256-byte payloads with two-byte packet numbers. A review of the key-issue mend pointed out that 257
bytes with a one-byte packet number is the tightest case: it needs five keystream blocks a packet where 256 bytes
need four, in nearly the same number of ingress cycles.

The probe ran the workload run of the top testbench on RTL, in the simulator's four-state mode, on an exported copy
of the tree in which tests/gen_cases.py gave the workload's 150 packets other payload and packet-number lengths. The
copy was not committed. The same probe at 257 bytes with one-byte numbers ran on the RTL before the mends (50cd01b).

.. list-table::
   :header-rows: 1

   * - RTL
     - payload, packet number
     - measured
     - bench
   * - mended (b832c23)
     - 256 bytes, 2 bytes (the bench's workload)
     - 26.264 Gb/s
     - pass
   * - mended
     - 256 bytes, 1 byte
     - 26.171 Gb/s
     - pass
   * - mended
     - 257 bytes, 2 bytes
     - 25.053 Gb/s
     - pass
   * - mended
     - 257 bytes, 1 byte
     - 24.965 Gb/s
     - fail, under 25
   * - mended
     - 300 bytes, 1 byte
     - 26.171 Gb/s
     - pass
   * - before the mends (50cd01b)
     - 257 bytes, 1 byte
     - 24.965 Gb/s
     - fail, under 25

The miss predates the mends, which leave the figure unchanged. At 257 bytes the engines are about 97% busy, and a
block that waits in OUTPUT for a slot stalls its engine's next job. No fix was made, since the change at hand was
limited to the three defects. Other lengths between 257 and 299 bytes were not probed.

The waits in OUTPUT turned out to be a consequence. The cause was the Poly1305 message generator, which lost four
cycles a packet, and its mend, test and sign-off are in runs/throughput_257_mend.rst.
