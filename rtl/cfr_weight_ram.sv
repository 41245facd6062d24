// Weight SRAM with its request and read data registered beside the macro.
module cfr_weight_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,        // {set, beam}
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic        request_enable;
  logic        request_write;
  logic [6:0]  request_address;
  logic [47:0] request_data;
  logic [47:0] macro_data;
  logic [15:0] unused_data;         // the top 16 bits are never written

  // REQUEST
  always_ff @(posedge clk) begin
    if (reset) begin
      request_enable <= 1'b0;
    end else begin
      request_enable <= enable;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= write;
    request_address <= address;
    request_data <= write_data;
  end

  // MACRO
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (request_enable),
    .we_in   (request_write),
    .addr_in (request_address),
    .wd_in   ({16'd0, request_data}),
    .rd_out  ({unused_data, macro_data})
  );

  // READ DATA
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
