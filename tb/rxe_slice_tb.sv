// Padauk-RXE slice testbench

module rxe_slice_tb;

  import rxe_pkg::*;

  localparam int WORDS_MAX = 1 << 16;
  localparam int DONE_MAX = 4096;
  localparam int PDU_MAX = 8192;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_REACH = 6;

  // Clock and reset
  logic clk_core = 0;
  logic rst_core_n = 0;
  real period_ns = 1.0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Design ports
  logic         pay_valid;
  logic         pay_ready;
  logic [127:0] pay_data;
  logic [7:0]   pay_conn;
  logic         pay_first;
  logic         pay_last;
  logic [4:0]   pay_bytes;
  logic         ctx_req_valid;
  logic [8:0]   ctx_req_tag;
  logic         ctx_rsp_valid;
  logic [127:0] ctx_rsp_data;
  logic         hw_valid;
  logic [127:0] hw_data;
  logic [15:0]  hw_strb;
  logic [10:0]  hw_page;
  logic [7:0]   hw_word;
  logic         hw_end;
  logic [4:0]   hw_skid_level;
  logic         done_valid;
  logic [8:0]   done_tag;
  logic [3:0]   done_status;
  logic         done_last;
  logic         done_success;
  logic         esc_valid;
  logic         scan_out;

  rxe_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pay_valid     (pay_valid),
    .pay_ready     (pay_ready),
    .pay_data      (pay_data),
    .pay_conn      (pay_conn),
    .pay_first     (pay_first),
    .pay_last      (pay_last),
    .pay_bytes     (pay_bytes),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_tag   (ctx_req_tag),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_data  (ctx_rsp_data),
    .hw_valid      (hw_valid),
    .hw_data       (hw_data),
    .hw_strb       (hw_strb),
    .hw_page       (hw_page),
    .hw_word       (hw_word),
    .hw_end        (hw_end),
    .hw_skid_level (hw_skid_level),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .done_status   (done_status),
    .done_last     (done_last),
    .done_success  (done_success),
    .esc_valid     (esc_valid),
    .cfg_enable    (1'b1),
    .scan_in       (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_out      (scan_out)
  );

  rxe_tb_payload u_pay (
    .clk(clk_core), .cycle(cycle), .valid(pay_valid), .ready(pay_ready), .data(pay_data), .conn(pay_conn),
    .first(pay_first), .last(pay_last), .bytes(pay_bytes));

  rxe_tb_context u_context (
    .clk(clk_core), .cycle(cycle), .rst_n(rst_core_n), .req_valid(ctx_req_valid), .req_tag(ctx_req_tag),
    .rsp_valid(ctx_rsp_valid), .rsp_data(ctx_rsp_data));

  rxe_tb_merge u_merge (
    .clk(clk_core), .cycle(cycle), .rst_n(rst_core_n), .hw_valid(hw_valid), .hw_page(hw_page), .hw_word(hw_word),
    .hw_end(hw_end), .level(hw_skid_level));

  // Run settings
  string test = "latency";
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 300000;

  // Case contents for the stream under test
  string case_name;
  logic [31:0] meta [64];
  logic [179:0] hw_expected [WORDS_MAX];
  logic [14:0] done_expected [DONE_MAX];
  int stream = 0;
  int pay_lines = 0;
  int hw_lines = 0;
  int done_lines = 0;
  int esc_expected = 0;

  // PDUs of the stream and the done event of each
  int pdu_count = 0;
  int pdu_of_line [WORDS_MAX];
  int pdu_first_line [PDU_MAX];
  int pdu_done [PDU_MAX];
  int done_pdu [DONE_MAX];
  int pdu_last_hw [PDU_MAX];
  int hw_pdu [WORDS_MAX];
  bit order_known = 0;

  // Block starts of each C2HData PDU, and the context response that it waits for
  int span_offset [PDU_MAX];
  int span_size [PDU_MAX];
  int span_blocks [PDU_MAX];
  int pdu_request [PDU_MAX];
  longint response_at [PDU_MAX];
  int responses = 0;
  bit pace_check = 0;
  int pace_spans = 0;
  longint pace_excess = 0;

  // Cycles from each PDU's first block start to its later ones, taken with idle cycles ahead of every PDU
  longint spaced_taken [WORDS_MAX];
  int spacing_spans = 0;

  // Back-to-back PDUs of at least 32 blocks and their slowest pace
  int long_spans = 0;
  real long_block_max [int];

  // Progress of the stream
  bit checking = 0;
  int hw_seen = 0;
  int done_seen = 0;
  int esc_seen = 0;
  int latency_max = 0;
  int latency_stream_max = 0;
  int latency_word = 0;
  longint last_output = 0;

  // Reset tracking
  int reset_edges = 0;
  longint released_at = 0;
  longint ready_after_release = -1;

  function automatic void error(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_context.errors + u_merge.errors;
  endfunction

  // Host-write words and done events in order, with latency from the newest input word
  always @(posedge clk_core) begin
    if (hw_valid || done_valid || esc_valid)
      last_output <= cycle;
    if (hw_valid && checking) begin
      if (hw_seen >= hw_lines) begin
        error($sformatf("extra host-write word page %0d word %0d strobes %h", hw_page, hw_word, hw_strb));
      end else begin
        automatic logic [179:0] expected = hw_expected[hw_seen];
        automatic int source = int'(expected[179:164]);
        automatic int latency = int'(cycle - u_pay.accepted_at[source]);
        automatic bit data_match = 1;
        for (int lane = 0; lane < 16; lane++)
          if (expected[128 + lane] && hw_data[8 * lane +: 8] != expected[8 * lane +: 8])
            data_match = 0;
        if ({hw_end, hw_page, hw_word, hw_strb} != expected[163:128] || !data_match)
          error($sformatf("host-write word %0d: end %0d page %0d word %0d strobes %h data %h, expected end %0d page %0d word %0d strobes %h data %h",
                          hw_seen, hw_end, hw_page, hw_word, hw_strb, hw_data, expected[163], expected[162:152],
                          expected[151:144], expected[143:128], expected[127:0]));
        if (source >= u_pay.next)
          error($sformatf("host-write word %0d given before its input word %0d was taken", hw_seen, source));
        else if (latency > latency_stream_max) begin
          latency_stream_max = latency;
          latency_word = hw_seen;
        end

        // The previous PDU's done event comes before this PDU's first word
        if (order_known && hw_pdu[hw_seen] > 0 && pdu_done[hw_pdu[hw_seen] - 1] >= done_seen)
          error($sformatf("host-write word %0d of PDU %0d given before the done event of PDU %0d", hw_seen,
                          hw_pdu[hw_seen], hw_pdu[hw_seen] - 1));
      end
      hw_seen++;
    end

    // Check done events after the words of the same cycle
    if (done_valid && checking) begin
      if (done_seen >= done_lines)
        error($sformatf("extra done event tag %0d status %0d", done_tag, done_status));
      else if ({done_tag, done_status, done_last, done_success} != done_expected[done_seen])
        error($sformatf("done event %0d: tag %0d status %0d last %0d success %0d, expected tag %0d status %0d last %0d success %0d",
                        done_seen, done_tag, done_status, done_last, done_success, done_expected[done_seen][14:6],
                        done_expected[done_seen][5:2], done_expected[done_seen][1], done_expected[done_seen][0]));
      if (order_known && done_seen < done_lines && done_pdu[done_seen] >= 0
          && pdu_last_hw[done_pdu[done_seen]] >= hw_seen)
        error($sformatf("done event %0d of PDU %0d given before its host-write word %0d", done_seen,
                        done_pdu[done_seen], pdu_last_hw[done_pdu[done_seen]]));
      done_seen++;
    end
    if (esc_valid && checking)
      esc_seen++;
    if (ctx_rsp_valid && checking) begin
      if (responses < PDU_MAX)
        response_at[responses] = cycle;
      responses++;
    end
  end

  // Nothing taken or given from a reset reaching the ports to the end of the sweep
  always @(posedge clk_core) begin
    reset_edges = rst_core_n ? 0 : reset_edges + 1;
    if (reset_edges > RESET_REACH) begin
      if (pay_ready)
        error("pay_ready high during reset");
      if (hw_valid || done_valid || esc_valid || ctx_req_valid)
        error("output valid during reset");
    end
    if (rst_core_n && cycle < released_at + SWEEP_CYCLES && pay_ready && ready_after_release < 0) begin
      ready_after_release = cycle - released_at;
      error($sformatf("pay_ready high %0d cycles after the release, before the 256-cycle sweep ended",
                      ready_after_release));
    end
    if (rst_core_n && pay_ready && ready_after_release < 0)
      ready_after_release = cycle - released_at;
  end

  // Watchdog
  always @(posedge clk_core)
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

  function automatic bit readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Read the case and its context entries
  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    if (!readable({folder, "meta.hex"})) begin
      error($sformatf("case %s not found under tests/cases", name));
      return;
    end
    $readmemh({folder, "meta.hex"}, meta, 0, 38);
    for (int tag = 0; tag < 512; tag++)
      u_context.entries[tag] = '0;
    if (readable({folder, "ctx.hex"}))
      $readmemh({folder, "ctx.hex"}, u_context.entries);
  endtask

  // Read one slice's stream and attribute the done events to its PDUs
  task automatic load_stream(input int slice);
    string folder = {"tests/cases/", case_name, "/"};
    int pdu;
    int done_index;
    int request;
    stream = slice;
    pay_lines = int'(meta[slice]);
    hw_lines = int'(meta[4 + slice]);
    done_lines = int'(meta[8 + slice]);
    esc_expected = int'(meta[19 + slice]);
    if (hw_lines > WORDS_MAX || done_lines > DONE_MAX || pay_lines > WORDS_MAX)
      error($sformatf("stream %0d is larger than the bench holds", slice));
    u_pay.load($sformatf("%spay%0d.hex", folder, slice), pay_lines);
    if (hw_lines > 0)
      $readmemh($sformatf("%shw%0d.hex", folder, slice), hw_expected, 0, hw_lines - 1);
    if (done_lines > 0)
      $readmemh($sformatf("%sdone%0d.hex", folder, slice), done_expected, 0, done_lines - 1);

    // Number the PDUs
    pdu_count = 0;
    for (int line = 0; line < pay_lines; line++) begin
      if (u_pay.words[line][142]) begin
        if (pdu_count < PDU_MAX)
          pdu_first_line[pdu_count] = line;
        pdu_count++;
      end
      pdu_of_line[line] = pdu_count - 1;
    end
    if (pdu_count > PDU_MAX)
      error($sformatf("stream %0d has %0d PDUs, the bench holds %0d", slice, pdu_count, PDU_MAX));
    for (pdu = 0; pdu < pdu_count && pdu < PDU_MAX; pdu++) begin
      pdu_done[pdu] = -1;
      pdu_last_hw[pdu] = -1;
    end
    for (int index = 0; index < hw_lines; index++) begin
      hw_pdu[index] = pdu_of_line[int'(hw_expected[index][179:164])];
      pdu_last_hw[hw_pdu[index]] = index;
    end

    // Give each PDU its own done event; others are losses of partial blocks
    for (done_index = 0; done_index < done_lines; done_index++)
      done_pdu[done_index] = -1;
    pdu = 0;
    for (done_index = 0; done_index < done_lines && pdu < pdu_count; done_index++) begin
      logic [142:0] head = u_pay.words[pdu_first_line[pdu]];
      if (head[7:0] != PDU_C2H_DATA ? done_expected[done_index][5:2] == ST_OTHER
                                    : done_expected[done_index][14:6] == head[72:64]
                                      && done_expected[done_index][5:2] != ST_LOST) begin
        pdu_done[pdu] = done_index;
        done_pdu[done_index] = pdu;
        pdu++;
      end
    end
    order_known = pdu == pdu_count;
    if (!order_known)
      error($sformatf("stream %0d: done events cannot be matched to its %0d PDUs", slice, pdu_count));

    // Find the block starts of every C2HData PDU with a usable context
    request = 0;
    for (pdu = 0; pdu < pdu_count && pdu < PDU_MAX; pdu++) begin
      automatic int line = pdu_first_line[pdu];
      automatic logic [142:0] head = u_pay.words[line];
      automatic logic [255:0] entry = u_context.entries[head[72:64]];
      span_blocks[pdu] = 0;
      pdu_request[pdu] = -1;
      if (head[7:0] == PDU_C2H_DATA && !head[141]) begin
        pdu_request[pdu] = request++;
        if (entry[0] && entry[3:2] != 2'd3) begin
          automatic longint size = entry[3:2] == 2'd0 ? 520 : entry[3:2] == 2'd1 ? 4104 : 4160;
          automatic longint datao = longint'(head[127:96]);
          automatic longint datal = longint'(u_pay.words[line + 1][31:0]);
          automatic longint start = (datao + size - 1) / size * size;
          if (start < datao + datal) begin
            span_offset[pdu] = int'(longint'(head[31:24]) + start - datao);
            span_size[pdu] = int'(size);
            span_blocks[pdu] = int'((datao + datal - 1 - start) / size);
          end
        end
      end
    end
    $display("case %s stream %0d: %0d words, %0d PDUs, %0d host-write words, %0d done events", case_name, slice,
             pay_lines, pdu_count, hw_lines, done_lines);
  endtask

  // Reset the slice and start checking a stream from its first word
  task automatic reset_slice(input int cycles);
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1;
    released_at = cycle;
    ready_after_release = -1;
  endtask

  task automatic arm_stream();
    hw_seen = 0;
    done_seen = 0;
    esc_seen = 0;
    responses = 0;
    latency_stream_max = 0;
    checking = 1;
  endtask

  // Wait until the stream is taken and every output given
  task automatic wait_stream(input longint budget);
    longint start = cycle;
    while (!(u_pay.finished() && hw_seen >= hw_lines && done_seen >= done_lines && cycle - last_output > 100)) begin
      @(negedge clk_core);
      if (cycle - start > budget) begin
        error($sformatf("stream %0d not finished after %0d cycles: words %0d of %0d, host-write words %0d of %0d, done events %0d of %0d",
                        stream, budget, u_pay.next, pay_lines, hw_seen, hw_lines, done_seen, done_lines));
        break;
      end
    end
    if (esc_seen != esc_expected)
      error($sformatf("stream %0d: %0d escapes flagged, expected %0d", stream, esc_seen, esc_expected));

    // Hold every PDU to one word a cycle between its block starts once its context has arrived. A block
    // start can lie anywhere in its word, so a span of whole blocks is allowed one cycle more.
    if (pace_check)
      for (int pdu = 0; pdu < pdu_count && pdu < PDU_MAX; pdu++)
        if (span_blocks[pdu] > 0 && pdu_request[pdu] < responses) begin
          automatic int words = (span_size[pdu] + 15) / 16;
          automatic int last_line = pdu_first_line[pdu] + (span_offset[pdu] + span_blocks[pdu] * span_size[pdu]) / 16;
          for (int block = 0; block < span_blocks[pdu]; block++) begin
            automatic int line = pdu_first_line[pdu] + (span_offset[pdu] + block * span_size[pdu]) / 16;
            if (u_pay.accepted_at[line] > response_at[pdu_request[pdu]]) begin
              automatic longint taken = u_pay.accepted_at[last_line] - u_pay.accepted_at[line];
              automatic longint allowed = longint'(span_blocks[pdu] - block) * words;
              pace_spans++;
              if (taken - allowed > pace_excess)
                pace_excess = taken - allowed;
              if (taken > allowed + 1)
                error($sformatf("PDU %0d took %0d cycles for %0d blocks of %0d bytes, allowed %0d", pdu, taken,
                                span_blocks[pdu] - block, span_size[pdu], allowed + 1));
              break;
            end
          end
        end

    if (latency_stream_max > latency_max)
      latency_max = latency_stream_max;
    $display("cycle %0d: stream %0d done in %0d cycles, %0d host-write words, %0d done events, latency at most %0d (word %0d, input line %0d, PDU %0d)",
             cycle, stream, cycle - start, hw_seen, done_seen, latency_stream_max, latency_word,
             int'(hw_expected[latency_word][179:164]), hw_pdu[latency_word]);
  endtask

  // Run every stream of a case through the slice, each after a reset
  task automatic run_case(input string name);
    load_case(name);
    if (total_errors() > 0)
      return;
    for (int slice = 0; slice < 4; slice++) begin
      if (meta[slice] == 0)
        continue;
      u_pay.enabled = 0;
      checking = 0;
      reset_slice(10);
      load_stream(slice);
      arm_stream();
      @(negedge clk_core);
      u_pay.enabled = 1;
      wait_stream(watchdog_cycles / 2);
    end
  endtask

  // Run each stream with idle cycles ahead of every PDU, then back to back. Neither a PDU's own start nor
  // the end of the PDU ahead of it may cost a cycle between its block starts, so both passes must take them
  // at the same spacing.
  task automatic run_spacing(input string name);
    load_case(name);
    if (total_errors() > 0)
      return;
    for (int slice = 0; slice < 4; slice++) begin
      if (meta[slice] == 0)
        continue;
      for (int pass = 0; pass < 2; pass++) begin
        u_pay.enabled = 0;
        checking = 0;
        reset_slice(10);
        load_stream(slice);
        u_pay.head_gap = pass == 0 ? 40 : 0;
        arm_stream();
        @(negedge clk_core);
        u_pay.enabled = 1;
        wait_stream(watchdog_cycles / 2);

        // Compare every block start with the PDU's first
        for (int pdu = 0; pdu < pdu_count && pdu < PDU_MAX; pdu++) begin
          automatic int first_line = pdu_first_line[pdu] + span_offset[pdu] / 16;
          for (int block = 1; block <= span_blocks[pdu]; block++) begin
            automatic int line = pdu_first_line[pdu] + (span_offset[pdu] + block * span_size[pdu]) / 16;
            automatic longint taken = u_pay.accepted_at[line] - u_pay.accepted_at[first_line];
            if (pass == 0) begin
              spaced_taken[line] = taken;
            end else if (taken != spaced_taken[line]) begin
              error($sformatf("PDU %0d took %0d cycles from its first block start to block %0d back to back, %0d with idle cycles ahead",
                              pdu, taken, block, spaced_taken[line]));
              break;
            end
          end
          if (pass == 1 && span_blocks[pdu] > 0)
            spacing_spans++;

          // Hold a PDU of at least 32 blocks to whole words a block
          if (pass == 1 && span_blocks[pdu] >= 31) begin
            automatic int last_line = pdu_first_line[pdu] + (span_offset[pdu] + span_blocks[pdu] * span_size[pdu]) / 16;
            automatic longint taken = u_pay.accepted_at[last_line] - u_pay.accepted_at[first_line];
            automatic longint allowed = longint'(span_blocks[pdu]) * ((span_size[pdu] + 15) / 16);
            long_spans++;
            if (!long_block_max.exists(span_size[pdu])
                || real'(taken) / span_blocks[pdu] > long_block_max[span_size[pdu]])
              long_block_max[span_size[pdu]] = real'(taken) / span_blocks[pdu];
            if (taken > allowed)
              error($sformatf("PDU %0d took %0d cycles for %0d block intervals of %0d bytes, allowed %0d", pdu, taken,
                              span_blocks[pdu], span_size[pdu], allowed));
          end
        end
      end
      u_pay.head_gap = 0;
    end
    if (spacing_spans == 0)
      error($sformatf("case %s has no PDU with two block starts", name));
  endtask

  task automatic set_traffic(input int gap_percent, input int long_gap_per_mille, input bit free, input int drain_percent,
                             input int stall_per_mille, input int raise_per_mille, input int delay_max);
    u_pay.gap_percent = gap_percent;
    u_pay.long_gap_per_mille = long_gap_per_mille;
    u_merge.free = free;
    u_merge.drain_percent = drain_percent;
    u_merge.stall_per_mille = stall_per_mille;
    u_merge.raise_per_mille = raise_per_mille;
    u_context.delay_min = 3;
    u_context.delay_max = delay_max;
  endtask

  // Core reset in mid-stream, then the stream again from its start
  task automatic test_reset();
    load_case("formats");
    for (int slice = 0; slice < 4; slice += 2) begin
      int stop;
      u_pay.enabled = 0;
      checking = 0;
      reset_slice(10);
      load_stream(slice);
      arm_stream();
      @(negedge clk_core);
      u_pay.enabled = 1;
      stop = pay_lines * (slice + 2) / 5;
      while (u_pay.next < stop)
        @(negedge clk_core);
      $display("cycle %0d: reset at word %0d of %0d after %0d host-write words and %0d done events", cycle,
               u_pay.next, pay_lines, hw_seen, done_seen);
      u_pay.enabled = 0;
      reset_slice(12);
      checking = 0;
      arm_stream();
      u_pay.load($sformatf("tests/cases/%s/pay%0d.hex", case_name, slice), pay_lines);
      @(negedge clk_core);
      u_pay.enabled = 1;
      wait_stream(watchdog_cycles / 2);
      if (ready_after_release >= 0)
        $display("cycle %0d: pay_ready rose %0d cycles after the release", cycle, ready_after_release);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, HW_HOLD_LEVEL %0d, HW_ROOM %0d", test, seed, HW_HOLD_LEVEL, HW_ROOM);

    // Apply the settings after the models' own initial values
    @(negedge clk_core);

    case (test)
      "latency": begin
        automatic int uncontended;
        set_traffic(0, 0, 1, 100, 0, 0, 3);
        pace_check = 1;
        run_case("formats");
        run_case("pages");
        uncontended = latency_max;

        // Run back-to-back PDUs outside the figure
        run_case("b2b");

        // End blocks with long last data words and short PDUs ahead of PDUs that must lose no cycle
        run_spacing("tails");
        $display("latency with the b2b and tails streams included: %0d", latency_max);
        $display("%0d PDU spans taken at one word a cycle, at most %0d cycles over the block allowance", pace_spans,
                 pace_excess);
        $display("%0d PDUs compared back to back and with idle cycles ahead", spacing_spans);
        $display("%0d PDUs of at least 32 blocks back to back", long_spans);
        foreach (long_block_max[size])
          $display("  blocks of %0d bytes: at most %.3f cycles a block interval", size, long_block_max[size]);
        $display("FIGURE latency_cycles %0d", uncontended);
      end
      "formats", "checks", "invalid", "b2b", "pages": begin
        set_traffic(20, 2, 0, 70, 2, 0, 3);
        run_case(test);
        if (test == "invalid")
          run_case("given_up");
      end
      "hold": begin
        set_traffic(5, 0, 0, 35, 6, 6, 3);
        run_case("formats");
        $display("merge held at most %0d words, level above %0d for %0d cycles", u_merge.stored_max, HW_HOLD_LEVEL,
                 u_merge.held_cycles);

        // Raise the level in pulses of 3 cycles, so that holds meet PDU ends and context waits
        set_traffic(0, 0, 0, 90, 0, 250, 12);
        u_merge.raise_max = 3;
        run_case("connections");

        // Hold the tag check at PDU ends whose block result is still pending
        run_case("checks");
        $display("level above %0d for %0d cycles in all", HW_HOLD_LEVEL, u_merge.held_cycles);
      end
      "ctx_slow": begin
        set_traffic(10, 1, 0, 80, 1, 0, 40);
        run_case("b2b");
        run_case("connections");
      end
      "reset": begin
        set_traffic(10, 1, 0, 80, 1, 0, 3);
        test_reset();
      end
      "random": begin
        set_traffic(15, 2, 0, 60, 3, 3, 20);
        run_case("random");
      end
      default: error($sformatf("unknown test %s", test));
    endcase

    $display("cycle %0d: %0d errors (bench %0d, context %0d, merge %0d), %0d context requests, at most %0d open",
             cycle, total_errors(), errors, u_context.errors, u_merge.errors, u_context.requests, u_context.open_most);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
