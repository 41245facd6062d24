// Beam and antenna ports around one-cycle resets, with a beat offered in every cycle.
module cfr_reset_ports_tb;
  import cfr_pkg::*;

  localparam int RESETS = 20;
  localparam int START_CYCLES = 10;
  localparam int PAUSE_CYCLES = 12;      // two tokens drain the buffer
  localparam int SEARCH_CYCLES = 40;

  // Cycles from rst_n first sampled low (cycle f) to the first cycle that beam_ready may be 1
  // again. rst_n is high again from r = f + 1, so that cycle is r + 9.
  localparam int READY_AGAIN = ENABLE_CYCLES + 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         beam_valid = 1'b1;
  logic         beam_ready;
  logic [127:0] beam_data = '0;
  logic         ant_valid;
  logic [255:0] ant_data;
  logic [7:0]   scan_out;
  int           cycle = 0;
  int           failures = 0;
  int           checked = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  cfr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .beam_valid  (beam_valid),
    .beam_ready  (beam_ready),
    .beam_data   (beam_data),
    .beam_set    (5'd0),
    .beam_config (1'b0),
    .beam_first  (1'b0),
    .beam_last   (1'b0),
    .ant_valid   (ant_valid),
    .ant_ready   (1'b1),
    .ant_data    (ant_data),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // STIMULUS
  // Inputs change and ports are read at the falling edge, so every value read belongs to the
  // cycle that the next rising edge ends.
  always @(negedge clk) begin
    beam_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  task automatic expect_low(input int reset, input int offset, input logic value, input string port);
    if (value !== 1'b0) begin
      $display("reset ports: FAIL, reset %0d, cycle f+%0d (%0d): %s is %b, expected 0", reset, offset, cycle, port, value);
      failures++;
    end
  endtask

  // CHECKS
  // The specification's port table (Reset) for rst_n low in cycle f alone: beam_ready is 0
  // from f+1, so no beat is accepted there, ant_valid is 0 from f+2, and beam_ready is 1 again
  // in r+9 with the input buffer empty. Cycle f is one in which a beat is accepted and the
  // buffer still has room after it, so that beam_ready would stay 1 without the reset.
  initial begin
    repeat (START_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    for (int reset = 0; reset < RESETS; reset++) begin
      int search;

      // The first reset comes in the first enabled cycle. Before each later one, beats flow for
      // a time that differs for each reset, and the source pauses until the buffer has drained.
      if (reset > 0) begin
        repeat (40 + 13 * reset) @(negedge clk);
        beam_valid = 1'b0;
        repeat (PAUSE_CYCLES + reset % SLOT_CYCLES) @(negedge clk);
        beam_valid = 1'b1;
      end

      search = 0;
      while (!(beam_ready === 1'b1 && dut.u_input_buffer.count_next < INPUT_DEPTH) && search < SEARCH_CYCLES) begin
        @(negedge clk);
        search++;
      end
      if (search == SEARCH_CYCLES) begin
        $display("reset ports: FAIL, reset %0d, cycle %0d: no cycle with room in the input buffer", reset, cycle);
        failures++;
        break;
      end

      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;

      for (int offset = 1; offset < READY_AGAIN; offset++) begin
        expect_low(reset, offset, beam_ready, "beam_ready");
        if (offset >= 2) begin
          expect_low(reset, offset, ant_valid, "ant_valid");
        end
        @(negedge clk);
      end

      if (beam_ready !== 1'b1) begin
        $display("reset ports: FAIL, reset %0d, cycle f+%0d (%0d): beam_ready is %b, expected 1 with the buffer empty",
                 reset, READY_AGAIN, cycle, beam_ready);
        failures++;
      end
      checked++;
    end

    if (failures == 0) begin
      $display("reset ports: %0d resets, beam_ready 0 from the cycle after rst_n is sampled low to r+8, ant_valid 0 from f+2",
               checked);
      $display("BENCH PASS");
    end else begin
      $display("reset ports: FAIL, %0d findings in %0d resets", failures, checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
