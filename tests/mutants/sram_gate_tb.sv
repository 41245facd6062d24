// The four SRAM wrappers under random requests, with every macro clock edge and every read checked.
module sram_gate_tb;

  localparam int CYCLES = 400;
  localparam int START_RESET = 4;
  localparam int MIDDLE_RESET = 190;
  localparam int RESET_CYCLES = 5;
  localparam int CHECK_FROM = 2;     // the gate's latch is unknown before the first reset edge

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic reset = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // WEIGHT SRAM
  logic        weight_enable;
  logic        weight_write;
  logic [6:0]  weight_address;
  logic [47:0] weight_write_data;
  logic [47:0] weight_read_data;

  cfr_weight_ram weight_ram (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_write_data),
    .read_data  (weight_read_data)
  );

  sram_gate_single #(.NAME("weight SRAM"), .ADDRESS_BITS(7), .DATA_BITS(48)) weight_driver (
    .clk        (clk),
    .reset      (reset),
    .cycle      (cycle),
    .check_from (CHECK_FROM),
    .macro_clk  (weight_ram.u_macro.clk),
    .read_data  (weight_read_data),
    .enable     (weight_enable),
    .write      (weight_write),
    .address    (weight_address),
    .write_data (weight_write_data)
  );

  // PULSE SRAM
  logic        pulse_enable;
  logic        pulse_write;
  logic [7:0]  pulse_address;
  logic [31:0] pulse_write_data;
  logic [31:0] pulse_read_data;

  cfr_pulse_ram pulse_ram (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (pulse_enable),
    .write      (pulse_write),
    .address    (pulse_address),
    .write_data (pulse_write_data),
    .read_data  (pulse_read_data)
  );

  sram_gate_single #(.NAME("pulse SRAM"), .ADDRESS_BITS(8), .DATA_BITS(32)) pulse_driver (
    .clk        (clk),
    .reset      (reset),
    .cycle      (cycle),
    .check_from (CHECK_FROM),
    .macro_clk  (pulse_ram.u_macro.clk),
    .read_data  (pulse_read_data),
    .enable     (pulse_enable),
    .write      (pulse_write),
    .address    (pulse_address),
    .write_data (pulse_write_data)
  );

  // MATRIX SRAM
  logic        matrix_enable;
  logic        matrix_write;
  logic [7:0]  matrix_address;
  logic [63:0] matrix_write_data;
  logic [63:0] matrix_read_data;

  cfr_matrix_ram matrix_ram (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (matrix_enable),
    .write      (matrix_write),
    .address    (matrix_address),
    .write_data (matrix_write_data),
    .read_data  (matrix_read_data)
  );

  sram_gate_single #(.NAME("matrix SRAM"), .ADDRESS_BITS(8), .DATA_BITS(64)) matrix_driver (
    .clk        (clk),
    .reset      (reset),
    .cycle      (cycle),
    .check_from (CHECK_FROM),
    .macro_clk  (matrix_ram.u_ram.clk),
    .read_data  (matrix_read_data),
    .enable     (matrix_enable),
    .write      (matrix_write),
    .address    (matrix_address),
    .write_data (matrix_write_data)
  );

  // DELAY-LINE REGISTER FILE
  logic        delay_write;
  logic [6:0]  delay_write_address;
  logic [63:0] delay_write_data;
  logic        delay_read;
  logic [6:0]  delay_read_address;
  logic [63:0] delay_read_data;

  cfr_delay_ram delay_ram (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write         (delay_write),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read          (delay_read),
    .read_address  (delay_read_address),
    .read_data     (delay_read_data)
  );

  sram_gate_delay delay_driver (
    .clk           (clk),
    .reset         (reset),
    .cycle         (cycle),
    .check_from    (CHECK_FROM),
    .write_clk     (delay_ram.u_macro.wclk),
    .read_clk      (delay_ram.u_macro.rclk),
    .read_data     (delay_read_data),
    .write         (delay_write),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read          (delay_read),
    .read_address  (delay_read_address)
  );

  // RESET
  // Inputs change at the falling edge. Requests keep coming during the middle reset, which
  // must drop them.
  initial begin
    repeat (START_RESET) @(negedge clk);
    reset = 1'b0;
    repeat (MIDDLE_RESET - START_RESET) @(negedge clk);
    reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    repeat (CYCLES - MIDDLE_RESET - RESET_CYCLES) @(negedge clk);

    summary();
    $finish;
  end

  // SUMMARY
  task automatic summary();
    int failures;
    weight_driver.report();
    pulse_driver.report();
    matrix_driver.report();
    delay_driver.report();
    failures = weight_driver.failures + weight_driver.gate.failures
             + pulse_driver.failures + pulse_driver.gate.failures
             + matrix_driver.failures + matrix_driver.gate.failures
             + delay_driver.failures + delay_driver.write_gate.failures + delay_driver.read_gate.failures;
    $display("sram gate: %0d cycles, %0d failures", cycle, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endtask

endmodule


// Rising edges of one macro clock pin, one in every cycle of a registered request or of a
// reset and none in any other cycle.
module sram_gate_edges #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic reset,
  input logic request,      // the bench's copy of the wrapper's registered request
  input logic gate_clk,
  input int   cycle,
  input int   check_from
);

  int   edges = 0;
  logic open;
  logic requested;
  int   failures = 0;
  int   request_cycles = 0;
  int   reset_cycles = 0;
  int   closed_cycles = 0;

  always @(posedge gate_clk) edges++;

  always @(posedge clk) begin
    open <= request | reset;
    requested <= request;
  end

  always @(negedge clk) begin
    if (cycle >= check_from) begin
      if (edges > int'(open)) begin
        failures++;
        if (open) $display("sram gate: FAIL, cycle %0d: %s, extra edge, %0d in one cycle", cycle - 1, NAME, edges);
        else $display("sram gate: FAIL, cycle %0d: %s, extra edge in a cycle without a request", cycle - 1, NAME);
      end else if (edges < int'(open)) begin
        failures++;
        $display("sram gate: FAIL, cycle %0d: %s, missed edge in a cycle with a request or reset", cycle - 1,
                 NAME);
      end
      if (!open) closed_cycles++;
      else if (requested) request_cycles++;
      else reset_cycles++;
    end
    edges = 0;
  end

  // Every kind of cycle must have been seen for the check to mean anything.
  function automatic bit covered();
    return request_cycles > 20 && closed_cycles > 20 && reset_cycles > 0;
  endfunction

endmodule


// One single-port SRAM wrapper driven with random reads, writes and idle runs, whose reads
// must return the word last written to the address.
module sram_gate_single #(
  parameter string NAME = "",
  parameter int    ADDRESS_BITS = 8,
  parameter int    DATA_BITS = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  int                      cycle,
  input  int                      check_from,
  input  logic                    macro_clk,
  input  logic [DATA_BITS-1:0]    read_data,
  output logic                    enable,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [DATA_BITS-1:0]    write_data
);

  int failures = 0;
  int reads_checked = 0;

  // STIMULUS
  // The request density changes every 20 cycles, from idle runs to a request in every cycle.
  // Sixteen addresses are used, so that most reads find a word written before.
  int density = 0;

  initial begin
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
  end

  always @(negedge clk) begin
    if (cycle % 20 == 0) density = 33 * int'($urandom_range(3));
    enable = $urandom_range(99) < density;
    write = $urandom_range(1) == 1;
    address = ADDRESS_BITS'($urandom_range(15) * 7);
    write_data = DATA_BITS'({$urandom, $urandom});
  end

  // REQUEST MODEL
  // The wrapper registers the request, the macro acts one cycle later and its word is
  // registered once more.
  logic                    request = 1'b0;
  logic                    request_write;
  logic [ADDRESS_BITS-1:0] request_address;
  logic [DATA_BITS-1:0]    request_data;
  logic [DATA_BITS-1:0]    memory [int];
  logic                    macro_read = 1'b0;
  logic                    read_due = 1'b0;
  logic [DATA_BITS-1:0]    macro_word;
  logic [DATA_BITS-1:0]    read_word;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [ADDRESS_BITS-1:0] read_address;

  always @(posedge clk) begin
    if (request && request_write) memory[int'(request_address)] = request_data;
    macro_read <= request && !request_write && memory.exists(int'(request_address));
    macro_word <= memory.exists(int'(request_address)) ? memory[int'(request_address)] : '0;
    macro_address <= request_address;
    read_due <= macro_read;
    read_word <= macro_word;
    read_address <= macro_address;
    request <= !reset && enable;
    request_write <= write;
    request_address <= address;
    request_data <= write_data;
  end

  always @(negedge clk) begin
    if (read_due) begin
      reads_checked++;
      if (read_data !== read_word) begin
        failures++;
        $display("sram gate: FAIL, cycle %0d: %s, read of address %0d gave %h, expected %h", cycle - 1, NAME,
                 read_address, read_data, read_word);
      end
    end
  end

  // MACRO CLOCK
  sram_gate_edges #(.NAME({NAME, " clk"})) gate (
    .clk        (clk),
    .reset      (reset),
    .request    (request),
    .gate_clk   (macro_clk),
    .cycle      (cycle),
    .check_from (check_from)
  );

  function automatic void report();
    $display("sram gate: %s, %0d request, %0d reset and %0d idle cycles, %0d reads checked", NAME,
             gate.request_cycles, gate.reset_cycles, gate.closed_cycles, reads_checked);
    if (!gate.covered() || reads_checked < 20) begin
      failures++;
      $display("sram gate: FAIL, %s, too few cycles of some kind or reads checked", NAME);
    end
  endfunction

endmodule


// The delay-line register file driven with random reads and writes on its two ports, never
// on one word in one cycle, whose reads must return the word last written to the address.
module sram_gate_delay (
  input  logic        clk,
  input  logic        reset,
  input  int          cycle,
  input  int          check_from,
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic [63:0] read_data,
  output logic        write,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        read,
  output logic [6:0]  read_address
);

  int failures = 0;
  int reads_checked = 0;

  // STIMULUS
  int write_density = 0;
  int read_density = 0;

  initial begin
    write = 1'b0;
    read = 1'b0;
    write_address = '0;
    read_address = '0;
    write_data = '0;
  end

  always @(negedge clk) begin
    if (cycle % 20 == 0) begin
      write_density = 33 * int'($urandom_range(3));
      read_density = 33 * int'($urandom_range(3));
    end
    write = $urandom_range(99) < write_density;
    read = $urandom_range(99) < read_density;
    write_address = 7'($urandom_range(15) * 7);
    read_address = 7'($urandom_range(15) * 7);
    if (read_address == write_address) read_address = read_address + 7'd7;
    write_data = {$urandom, $urandom};
  end

  // REQUEST MODEL
  logic        request_write = 1'b0;
  logic        request_read = 1'b0;
  logic [6:0]  request_write_address;
  logic [6:0]  request_read_address;
  logic [63:0] request_data;
  logic [63:0] memory [int];
  logic        macro_read = 1'b0;
  logic        read_due = 1'b0;
  logic [63:0] macro_word;
  logic [63:0] read_word;
  logic [6:0]  macro_address;
  logic [6:0]  due_address;

  always @(posedge clk) begin
    if (request_write) memory[int'(request_write_address)] = request_data;
    macro_read <= request_read && memory.exists(int'(request_read_address));
    macro_word <= memory.exists(int'(request_read_address)) ? memory[int'(request_read_address)] : '0;
    macro_address <= request_read_address;
    read_due <= macro_read;
    read_word <= macro_word;
    due_address <= macro_address;
    request_write <= !reset && write;
    request_read <= !reset && read;
    request_write_address <= write_address;
    request_read_address <= read_address;
    request_data <= write_data;
  end

  always @(negedge clk) begin
    if (read_due) begin
      reads_checked++;
      if (read_data !== read_word) begin
        failures++;
        $display("sram gate: FAIL, cycle %0d: delay register file, read of address %0d gave %h, expected %h",
                 cycle - 1, due_address, read_data, read_word);
      end
    end
  end

  // PORT CLOCKS
  sram_gate_edges #(.NAME("delay register file wclk")) write_gate (
    .clk        (clk),
    .reset      (reset),
    .request    (request_write),
    .gate_clk   (write_clk),
    .cycle      (cycle),
    .check_from (check_from)
  );

  sram_gate_edges #(.NAME("delay register file rclk")) read_gate (
    .clk        (clk),
    .reset      (reset),
    .request    (request_read),
    .gate_clk   (read_clk),
    .cycle      (cycle),
    .check_from (check_from)
  );

  function automatic void report();
    $display("sram gate: delay register file, wclk %0d request, %0d reset and %0d idle cycles, rclk %0d, %0d and %0d, %0d reads checked",
             write_gate.request_cycles, write_gate.reset_cycles, write_gate.closed_cycles, read_gate.request_cycles,
             read_gate.reset_cycles, read_gate.closed_cycles, reads_checked);
    if (!write_gate.covered() || !read_gate.covered() || reads_checked < 20) begin
      failures++;
      $display("sram gate: FAIL, delay register file, too few cycles of some kind or reads checked");
    end
  endfunction

endmodule
