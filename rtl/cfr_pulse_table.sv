// One copy of the pulse table and the arbiter of its port.
module cfr_pulse_table
  import cfr_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             token,
  input  logic                             step,             // the generators process a sample
  input  logic [PULSE_GENERATORS-1:0]      request,
  input  logic [PULSE_GENERATORS-1:0]      urgent,           // word needed by the next sample
  input  logic [PULSE_GENERATORS-1:0]      soon,             // word needed by the sample after
  input  logic [PULSE_GENERATORS-1:0][7:0] request_address,
  input  logic                             pulse_write,
  input  logic [7:0]                       pulse_address,
  input  logic [31:0]                      pulse_data,
  output logic [PULSE_GENERATORS-1:0]      granted,          // the read was granted in the cycle before
  output logic [PULSE_GENERATORS-1:0]      returned,         // read_data holds the word of that generator
  output logic                             return_parity,    // bit 0 of the returned word's address
  output logic [31:0]                      read_data
);

  logic                        write_pending;
  logic [7:0]                  write_address;
  logic [31:0]                 write_data;
  logic                        write_go;
  logic                        any_request;
  logic [PULSE_GENERATORS-1:0] urgent_requests;
  logic [PULSE_GENERATORS-1:0] soon_requests;
  logic                        any_urgent;
  logic                        any_soon;
  logic [PULSE_GENERATORS-1:0] candidates;
  logic [PULSE_GENERATORS-1:0] grant;
  logic [7:0]                  read_address;
  logic [PULSE_GENERATORS-1:0] grant_second;
  logic [2:0]                  parity_delay;

  // WRITE BUFFER
  // A configuration write waits here for the next token cycle, so that the reads keep the
  // other three cycles of every slot.
  assign any_request = |request;
  assign write_go = write_pending & token;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pulse_write | (write_pending & ~write_go);
    end
  end

  always_ff @(posedge clk) begin
    if (pulse_write) begin
      write_address <= pulse_address;
      write_data <= pulse_data;
    end
  end

  // READ ARBITER
  // Earliest need first, then the lowest generator number.
  assign urgent_requests = request & urgent;
  assign soon_requests = request & soon;
  assign any_urgent = |urgent_requests;
  assign any_soon = |soon_requests;
  assign candidates = urgent_requests
                    | (soon_requests & {PULSE_GENERATORS{~any_urgent}})
                    | (request & {PULSE_GENERATORS{~any_urgent & ~any_soon}});
  assign grant = (candidates & (~candidates + 1'b1)) & {PULSE_GENERATORS{~write_go}};

  always_comb begin
    read_address = '0;
    for (int g = 0; g < PULSE_GENERATORS; g++) begin
      read_address = read_address | (request_address[g] & {8{grant[g]}});
    end
  end

  cfr_pulse_ram u_ram (
    .clk        (clk),
    .reset      (reset),
    .enable     (write_go | any_request),
    .write      (write_go),
    .address    (write_go ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= '0;
      grant_second <= '0;
      returned <= '0;
    end else begin
      granted <= grant;
      grant_second <= granted;
      returned <= grant_second;
    end
  end

  always_ff @(posedge clk) begin
    parity_delay <= {parity_delay[1:0], read_address[0]};
  end

  assign return_parity = parity_delay[2];

  // CHECKS
  // A write waits for one token at most, and no generator steps while its word is urgent.
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pulse_write && write_pending && !write_go));
      assert (!(step && |urgent));
    end
  end
`endif

endmodule
