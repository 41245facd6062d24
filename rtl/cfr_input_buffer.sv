// Two-entry buffer for beam beats in front of the slot tokens.
module cfr_input_buffer
  import cfr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable_next,
  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [127:0] beam_data,
  input  logic [SET_WIDTH-1:0] beam_set,
  input  logic         beam_config,
  input  logic         beam_first,
  input  logic         beam_last,
  input  logic         issue,             // a token issues and takes the head if there is one
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [SET_WIDTH-1:0] head_set,
  output logic         head_config,
  output logic         head_first,
  output logic         head_last
);

  localparam int POINTER_WIDTH = $clog2(INPUT_DEPTH);
  localparam int COUNT_WIDTH = $clog2(INPUT_DEPTH + 1);
  localparam int BEAT_WIDTH = 128 + SET_WIDTH + 3;

  logic                     accept;
  logic                     take;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [BEAT_WIDTH-1:0]    beat;
  logic [BEAT_WIDTH-1:0]    entry [INPUT_DEPTH];
  logic [INPUT_DEPTH-1:0]   entry_clk;

  assign accept = beam_valid & beam_ready;
  assign head_valid = count != '0;
  assign take = issue & head_valid;

  // OCCUPANCY
  assign count_next = count + COUNT_WIDTH'(accept) - COUNT_WIDTH'(take);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(accept);
      read_pointer <= read_pointer + POINTER_WIDTH'(take);
      count <= count_next;
    end
  end

  // enable_next is low during reset, so beam_ready needs no reset of its own.
  always_ff @(posedge clk) begin
    beam_ready <= enable_next & (count_next < COUNT_WIDTH'(INPUT_DEPTH));
  end

  // ENTRIES
  assign beat = {beam_last, beam_first, beam_config, beam_set, beam_data};

  for (genvar i = 0; i < INPUT_DEPTH; i++) begin : g_entry
    cfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && write_pointer == POINTER_WIDTH'(i)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [BEAT_WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= beat;
    end

    assign entry[i] = value;
  end

  // HEAD
  assign {head_last, head_first, head_config, head_set, head_data} = entry[read_pointer];

endmodule
