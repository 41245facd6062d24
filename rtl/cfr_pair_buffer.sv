// Two-entry holding register for the two records of a window, taken in consecutive cycles.
module cfr_pair_buffer #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] head  // the first record from the second push until its pop, then the second
);

  logic [WIDTH-1:0] tail;

  always_ff @(posedge clk) begin
    if (push) begin
      tail <= data;
    end
    if (push || pop) begin
      head <= tail;
    end
  end

endmodule
