// Delay line of the antenna pair: D slots in the register file, their flags in flip-flops.
module cfr_delay_line
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   token,
  input  logic                   sample,
  input  logic [SET_WIDTH-1:0]   set,
  input  logic [6:0]             slot,            // slot number modulo 128
  input  logic                   write,           // the pair of the next slot in order
  input  logic [63:0]            write_data,
  output logic                   delayed_strobe,  // three cycles after the token
  output logic                   delayed_valid,
  output logic [SET_WIDTH-1:0]   delayed_set,
  output logic [INDEX_WIDTH-1:0] delayed_index,
  output logic [63:0]            delayed_data
);

  logic [2:1]           strobe_delay;
  logic [6:0]           write_address;
  logic                 flag_clk;
  logic [DELAY_SLOTS:0] valid_flags;           // entry i is the slot i tokens back
  logic [SET_WIDTH-1:0] set_flags [DELAY_SLOTS+1];

  // TIMING AND COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_delay <= '0;
      delayed_strobe <= 1'b0;
      write_address <= '0;
      delayed_index <= '0;
    end else begin
      strobe_delay <= {strobe_delay[1], token};
      delayed_strobe <= strobe_delay[2];
      write_address <= write_address + 7'(write);
      delayed_index <= delayed_index + INDEX_WIDTH'(delayed_strobe & delayed_valid);
    end
  end

  // REGISTER FILE
  // The token reads the pair written D tokens before it.
  cfr_delay_ram u_delay_ram (
    .clk           (clk),
    .reset         (reset),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (token),
    .read_address  (slot - 7'(DELAY_SLOTS)),
    .read_data     (delayed_data)
  );

  // FLAGS
  // One shift for each token. The last entry holds the slot that leaves until the next token.
  cfr_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (token),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      valid_flags <= '0;
    end else begin
      valid_flags <= {valid_flags[DELAY_SLOTS-1:0], sample};
    end
  end

  always_ff @(posedge flag_clk) begin
    set_flags[0] <= set;
    for (int entry = 1; entry <= DELAY_SLOTS; entry++) begin
      set_flags[entry] <= set_flags[entry - 1];
    end
  end

  assign delayed_valid = valid_flags[DELAY_SLOTS];
  assign delayed_set = set_flags[DELAY_SLOTS];

endmodule
