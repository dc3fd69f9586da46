// Payload stream driver

module rxe_tb_payload (
  input  logic         clk,
  input  longint       cycle,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data,
  output logic [7:0]   conn,
  output logic         first,
  output logic         last,
  output logic [4:0]   bytes
);

  localparam int WORDS_MAX = 1 << 16;

  // Words are {first, last, bytes, conn, data}, one line of payN.hex each
  logic [142:0] words [WORDS_MAX];
  longint accepted_at [WORDS_MAX];
  int count = 0;
  int next = 0;

  // Settings, changed by the bench between clock edges
  bit enabled = 0;
  int gap_percent = 0;
  int long_gap_per_mille = 0;
  int long_gap_max = 200;
  int stop_at = WORDS_MAX;
  int head_gap = 0;
  int gap_left = 0;
  int spaced = -1;

  initial begin
    valid = 0;
    data = '0;
    conn = '0;
    first = 0;
    last = 0;
    bytes = '0;
  end

  // Load a stream from a file
  task automatic load(input string path, input int lines);
    if (lines > WORDS_MAX)
      $display("ERROR payload: %s has %0d words, the driver holds %0d", path, lines, WORDS_MAX);
    if (lines > 0)
      $readmemh(path, words, 0, lines - 1);
    count = lines;
    next = 0;
    gap_left = 0;
    spaced = -1;
    stop_at = WORDS_MAX;
  endtask

  // Pick a gap length for the next word
  function automatic int draw_gap();
    if (long_gap_per_mille > 0 && $urandom_range(999) < long_gap_per_mille)
      return $urandom_range(long_gap_max, 20);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      return $urandom_range(3, 1);
    return 0;
  endfunction

  always @(posedge clk) begin
    automatic bit taken = valid && ready;
    automatic int upcoming = next + (taken ? 1 : 0);

    // Record the accepted word
    if (taken)
      accepted_at[next] <= cycle;
    next <= upcoming;

    // Hold an offered word, or offer the next after any gap
    if (!enabled) begin
      valid <= 0;
    end else if (valid && !taken) begin
      valid <= 1;
    end else if (gap_left > 0) begin
      gap_left <= gap_left - 1;
      valid <= 0;
    end else if (upcoming < count && upcoming < stop_at) begin
      automatic int gap = draw_gap();

      // Keep head_gap idle cycles ahead of every PDU but the first, once for each
      if (head_gap > 0 && upcoming > 0 && words[upcoming][142] && spaced != upcoming) begin
        gap = head_gap;
        spaced <= upcoming;
      end
      if (gap > 0) begin
        gap_left <= gap - 1;
        valid <= 0;
      end else begin
        valid <= 1;
        {first, last, bytes, conn, data} <= words[upcoming];
      end
    end else begin
      valid <= 0;
    end
  end

  function automatic bit finished();
    return next >= count;
  endfunction

endmodule
