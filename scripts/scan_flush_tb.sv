// Scan flush bench

`timescale 1ns / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP rxe_slice
`endif

module rxe_scan_flush_tb;

  logic clk_core = 1'b0;
  logic scan_in = 1'b0;
  wire scan_out;
  int length;
  int compared;
  int errors;
  logic [31:0] pattern = 32'h2545_f491;
  logic sent[$];

  `SCAN_TOP dut (
    .clk_core(clk_core),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift at 100 MHz
  always #5 clk_core = ~clk_core;

  // Send pseudo-random bits and expect each one back after length shifts, not inverted
  // The bits come from an xorshift register rather than $urandom, so that every simulator
  // sends the same sequence.
  initial begin
    if (!$value$plusargs("length=%d", length) || length <= 0) begin
      $display("FAIL: give the chain's length as +length=N");
      $finish;
    end
    $display("Shifting %0d bits into a chain of %0d flops", length + 256, length);
    for (int cycle = 0; cycle < length + 256; cycle++) begin
      @(negedge clk_core);
      if (cycle == length) begin
        $display("Chain filled after %0d shifts, comparing scan_out", cycle);
      end else if (cycle > 0 && cycle % 5000 == 0) begin
        $display("Shift %0d of %0d", cycle, length + 256);
      end
      if (cycle >= length) begin
        compared++;
        if (scan_out !== sent[cycle - length]) begin
          errors++;
          if (errors <= 5) begin
            $display("Shift %0d: scan_out %b, expected %b", cycle, scan_out, sent[cycle - length]);
          end
        end
      end
      pattern ^= pattern << 13;
      pattern ^= pattern >> 17;
      pattern ^= pattern << 5;
      scan_in = pattern[0];
      sent.push_back(scan_in);
    end

    if (errors == 0 && compared > 0) begin
      $display("PASS: %0d bits through a chain of %0d flops", compared, length);
    end else begin
      $display("FAIL: %0d of %0d bits wrong through a chain of %0d flops", errors, compared, length);
    end
    $finish;
  end

endmodule
