// Delay-line register file with its requests and read data registered beside the macro.
module cfr_delay_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        request_write;
  logic        request_read;
  logic [6:0]  request_write_address;
  logic [6:0]  request_read_address;
  logic [63:0] request_data;
  logic [63:0] macro_data;

  // REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_write <= write;
      request_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    request_write_address <= write_address;
    request_read_address <= read_address;
    request_data <= write_data;
  end

  // The two ports may run in one cycle, but never on one word.
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write && read && write_address == read_address));
    end
  end
`endif

  // MACRO
  // The mask is active high, so every bit of a word is written.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (request_write),
    .ren_in    (request_read),
    .waddr_in  (request_write_address),
    .raddr_in  (request_read_address),
    .wdata_in  (request_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
