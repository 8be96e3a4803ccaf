`timescale 1ns / 1ps

module qpe_poly1305_tb;

  localparam int MESSAGES = 73;
  localparam int LINES = 640;
  localparam int LINE_RATE_FIRST = 47;
  localparam int LINE_RATE_LAST = 54;
  localparam int FLIP_BITS [7] = '{0, 4, 43, 44, 87, 88, 127};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         gate_enable = 1'b1;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [255:0] key = '0;
  logic         msg_valid = 1'b0;
  logic         msg_ready;
  logic [31:0]  msg_data = '0;
  logic         msg_last = 1'b0;
  logic         tag_valid = 1'b0;
  logic         tag_ready;
  logic [127:0] tag = '0;
  logic         result_valid;
  logic         result_pass;

  logic [255:0] lines [LINES];
  int           first_line [MESSAGES];
  int           errors = 0;
  int           key_accepts = 0;
  int           word_accepts = 0;
  int           tag_accepts = 0;
  int           results = 0;
  int           stall_percent = 0;
  int           tag_delay = 0;
  bit           corrupt [MESSAGES];
  logic [127:0] tag_sent [MESSAGES];
  int           corrupt_count = 0;
  int           checks_in_block = 0;
  int           h_above_p = 0;
  int           quotient_two = 0;
  longint       cycle = 0;
  longint       first_word_cycle [MESSAGES];
  longint       last_word_cycle [MESSAGES];
  int           word_message = 0;

  always #5 clk = ~clk;

  qpe_poly1305 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_enable  (gate_enable),
    .scan_en      (1'b0),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key          (key),
    .msg_valid    (msg_valid),
    .msg_ready    (msg_ready),
    .msg_data     (msg_data),
    .msg_last     (msg_last),
    .tag_valid    (tag_valid),
    .tag_ready    (tag_ready),
    .tag          (tag),
    .result_valid (result_valid),
    .result_pass  (result_pass)
  );

  // handshakes and results, in message order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (key_valid && key_ready) begin
      key_accepts++;
    end
    if (tag_valid && tag_ready) begin
      tag_accepts++;
    end
    if (msg_valid && msg_ready) begin
      if (last_word_cycle[word_message] < 0) begin
        first_word_cycle[word_message] = cycle;
      end
      last_word_cycle[word_message] = cycle;
      word_accepts++;
      if (msg_last) begin
        word_message++;
      end
    end
    // checks that overlap a block, h in [p, 2^130) and q = 2
    if (dut.check_busy && dut.phase != 2'd0) begin
      checks_in_block++;
    end
    if (dut.check_done && dut.u_final.quotient == 2'd1 && dut.u_final.above_130 == 2'd0) begin
      h_above_p++;
    end
    if (dut.check_done && dut.u_final.quotient == 2'd2) begin
      quotient_two++;
    end
    if (result_valid && rst_n) begin
      if (results >= tag_accepts) begin
        $display("ERROR: result %0d before its tag", results);
        errors++;
      end
      if (result_pass !== !corrupt[results]) begin
        $display("ERROR: message %0d: pass %b, expected %b", results, result_pass, !corrupt[results]);
        errors++;
      end
      results++;
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic int block_count(input int message);
    return int'(lines[first_line[message] + 1][159:128]);
  endfunction

  task automatic send_keys(input int first, input int last);
    for (int message = first; message <= last; message++) begin
      int target = key_accepts + 1;
      repeat ($urandom_range(99) < stall_percent ? $urandom_range(90) : 0) tick();
      key_valid = 1'b1;
      key = lines[first_line[message]];
      do begin
        tick();
      end while (key_accepts < target);
      key_valid = 1'b0;
    end
  endtask

  task automatic send_words(input int first, input int last);
    for (int message = first; message <= last; message++) begin
      int blocks = block_count(message);
      for (int block = 0; block < blocks; block++) begin
        for (int limb = 0; limb < 4; limb++) begin
          int target = word_accepts + 1;
          while ($urandom_range(99) < stall_percent) begin
            tick();
          end
          msg_valid = 1'b1;
          msg_data = lines[first_line[message] + 2 + block][32 * limb +: 32];
          msg_last = block == blocks - 1 && limb == 3;
          do begin
            tick();
          end while (word_accepts < target);
          msg_valid = 1'b0;
        end
      end
    end
  endtask

  task automatic send_tags(input int first, input int last);
    for (int message = first; message <= last; message++) begin
      int target = tag_accepts + 1;
      repeat ($urandom_range(tag_delay)) tick();
      tag_valid = 1'b1;
      tag = tag_sent[message];
      do begin
        tick();
      end while (tag_accepts < target);
      tag_valid = 1'b0;
    end
  endtask

  task automatic run_messages(input int first, input int last);
    int timeout = 0;
    fork
      send_keys(first, last);
      send_words(first, last);
      send_tags(first, last);
    join
    while (results <= last && timeout < 1000) begin
      tick();
      timeout++;
    end
    if (results != last + 1) begin
      $display("ERROR: %0d results after message %0d", results, last);
      errors++;
    end
  endtask

  initial begin
    int line;
    line = 0;
    $readmemh("tests/cases/unit/poly1305_vectors.hex", lines);
    for (int message = 0; message < MESSAGES; message++) begin
      first_line[message] = line;
      line += 2 + int'(lines[line + 1][159:128]);
      last_word_cycle[message] = -1;
    end

    // wrong tags: one bit flipped in each digit, or off by 5 as an unreduced h would give
    for (int message = 0; message < MESSAGES; message++) begin
      logic [127:0] expected;
      expected = lines[first_line[message] + 1][127:0];
      tag_sent[message] = expected;
      corrupt[message] = message % 7 == 3 || message >= LINE_RATE_FIRST && message % 2 == 0;
      if (corrupt[message]) begin
        case (corrupt_count % 9)
          7: tag_sent[message] = expected + 128'd5;
          8: tag_sent[message] = expected - 128'd5;
          default: tag_sent[message] = expected ^ (128'd1 << FLIP_BITS[corrupt_count % 9]);
        endcase
        corrupt_count++;
      end
    end

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // RFC 8439 section 2.5.2 key, first two blocks; then back to back, one word a cycle with no stall
    // between messages
    // A message of one block can wait a cycle for its key, because the buffer frees only when the check
    // before it is done.
    run_messages(0, 19);
    begin
      longint least_cycles;
      longint most_cycles;
      longint cycles;
      int blocks;
      least_cycles = 0;
      most_cycles = 0;
      blocks = 0;
      for (int message = 2; message < 20; message++) begin
        least_cycles += 4 * block_count(message);
        most_cycles += block_count(message) == 1 ? 5 : 4 * block_count(message);
        blocks += block_count(message);
      end
      cycles = last_word_cycle[19] - last_word_cycle[1];
      if (cycles < least_cycles || cycles > most_cycles) begin
        $display("ERROR: messages 2 to 19 took %0d cycles, expected %0d to %0d", cycles, least_cycles, most_cycles);
        errors++;
      end
      $display("back to back: 18 messages, %0d blocks in %0d cycles", blocks, cycles);
    end

    // random stalls on every input, late tags, then idle gating off
    stall_percent = 30;
    tag_delay = 120;
    run_messages(20, 31);
    gate_enable = 1'b0;
    run_messages(32, LINE_RATE_FIRST - 1);

    // line rate: messages of 18 blocks back to back, so that every check runs in the next message's
    // first block
    stall_percent = 0;
    tag_delay = 0;
    gate_enable = 1'b1;
    run_messages(LINE_RATE_FIRST, LINE_RATE_LAST);
    begin
      longint cycles;
      cycles = last_word_cycle[LINE_RATE_LAST] - last_word_cycle[LINE_RATE_FIRST];
      if (cycles != 72 * (LINE_RATE_LAST - LINE_RATE_FIRST)) begin
        $display("ERROR: line rate: %0d cycles for %0d messages", cycles, LINE_RATE_LAST - LINE_RATE_FIRST);
        errors++;
      end
      $display("line rate: %0d messages of 18 blocks in %0d cycles", LINE_RATE_LAST - LINE_RATE_FIRST, cycles);
    end

    // h at the edges of the final reduction, all-ones keys, back to back
    run_messages(LINE_RATE_LAST + 1, MESSAGES - 1);

    $display("checks in a block: %0d cycles, h in [p, 2^130): %0d, q = 2: %0d", checks_in_block, h_above_p,
             quotient_two);
    if (checks_in_block == 0 || h_above_p == 0) begin
      $display("ERROR: no check overlapped a block, or no h lay in [p, 2^130)");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "qpe_poly1305_tb: %0d errors", errors);
    end
    $display("qpe_poly1305_tb: PASS, %0d messages", results);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "qpe_poly1305_tb: watchdog");
  end

endmodule
