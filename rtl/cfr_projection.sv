// Projection partition, which turns the lanes' peak records into coefficients for every lane.
module cfr_projection
  import cfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          peak0_valid,
  input  logic                          peak0_antenna,
  input  logic                          peak0_hit,
  input  logic [WINDOW_TAG_WIDTH-1:0]   peak0_window,
  input  logic [INDEX_WIDTH-1:0]        peak0_index,
  input  logic [SET_WIDTH-1:0]          peak0_set,
  input  logic [SAMPLE_WIDTH-1:0]       peak0_excess,
  input  logic [2*SAMPLE_WIDTH-1:0]     peak0_data,
  input  logic                          peak1_valid,
  input  logic                          peak1_antenna,
  input  logic                          peak1_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WINDOW_TAG_WIDTH-1:0]   peak1_window,    // lane 0's tag serves every lane
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_WIDTH-1:0]        peak1_index,
  input  logic [SET_WIDTH-1:0]          peak1_set,
  input  logic [SAMPLE_WIDTH-1:0]       peak1_excess,
  input  logic [2*SAMPLE_WIDTH-1:0]     peak1_data,
  input  logic                          peak2_valid,
  input  logic                          peak2_antenna,
  input  logic                          peak2_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WINDOW_TAG_WIDTH-1:0]   peak2_window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_WIDTH-1:0]        peak2_index,
  input  logic [SET_WIDTH-1:0]          peak2_set,
  input  logic [SAMPLE_WIDTH-1:0]       peak2_excess,
  input  logic [2*SAMPLE_WIDTH-1:0]     peak2_data,
  input  logic                          peak3_valid,
  input  logic                          peak3_antenna,
  input  logic                          peak3_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WINDOW_TAG_WIDTH-1:0]   peak3_window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_WIDTH-1:0]        peak3_index,
  input  logic [SET_WIDTH-1:0]          peak3_set,
  input  logic [SAMPLE_WIDTH-1:0]       peak3_excess,
  input  logic [2*SAMPLE_WIDTH-1:0]     peak3_data,
  output logic                          coef0_valid,
  output logic                          coef0_antenna,
  output logic [WINDOW_TAG_WIDTH-1:0]   coef0_window,
  output logic [INDEX_WIDTH-1:0]        coef0_index,
  output logic [SET_WIDTH-1:0]          coef0_set,
  output logic [2*SAMPLE_WIDTH-1:0]     coef0_data,
  output logic                          coef1_valid,
  output logic                          coef1_antenna,
  output logic [WINDOW_TAG_WIDTH-1:0]   coef1_window,
  output logic [INDEX_WIDTH-1:0]        coef1_index,
  output logic [SET_WIDTH-1:0]          coef1_set,
  output logic [2*SAMPLE_WIDTH-1:0]     coef1_data,
  output logic                          coef2_valid,
  output logic                          coef2_antenna,
  output logic [WINDOW_TAG_WIDTH-1:0]   coef2_window,
  output logic [INDEX_WIDTH-1:0]        coef2_index,
  output logic [SET_WIDTH-1:0]          coef2_set,
  output logic [2*SAMPLE_WIDTH-1:0]     coef2_data,
  output logic                          coef3_valid,
  output logic                          coef3_antenna,
  output logic [WINDOW_TAG_WIDTH-1:0]   coef3_window,
  output logic [INDEX_WIDTH-1:0]        coef3_index,
  output logic [SET_WIDTH-1:0]          coef3_set,
  output logic [2*SAMPLE_WIDTH-1:0]     coef3_data,
  input  logic                          cfg_valid,
  input  logic                          cfg_matrix,
  input  logic [8:0]                    cfg_address,
  input  logic [63:0]                   cfg_data,
  input  logic [WINDOW_TAG_WIDTH-1:0]   cfg_window,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                    scan_in,    // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                    scan_out
);

  logic                                  reset;

  logic [3:0]                            peak_valid;
  logic [3:0]                            peak_antenna;
  logic [3:0]                            peak_hit;
  logic [WINDOW_TAG_WIDTH-1:0]           peak_window;
  logic [3:0][INDEX_WIDTH-1:0]           peak_index;
  logic [3:0][SET_WIDTH-1:0]             peak_set;
  logic [3:0][SAMPLE_WIDTH-1:0]          peak_excess;
  logic [3:0][2*SAMPLE_WIDTH-1:0]        peak_data;

  logic                                  config_valid;
  logic                                  config_matrix;
  logic [8:0]                            config_address;
  logic [63:0]                           config_data;
  logic [WINDOW_TAG_WIDTH-1:0]           config_window;

  logic [3:0]                            coef_valid;
  logic [3:0]                            coef_antenna;
  logic [3:0][WINDOW_TAG_WIDTH-1:0]      coef_window;
  logic [3:0][INDEX_WIDTH-1:0]           coef_index;
  logic [3:0][SET_WIDTH-1:0]             coef_set;
  logic [3:0][2*SAMPLE_WIDTH-1:0]        coef_data;

  logic                                  window_projection;
  logic                                  window_empty;
  logic [WINDOW_TAG_WIDTH-1:0]           window_tag;
  logic [INDEX_WIDTH-1:0]                window_index;
  logic [SET_WIDTH-1:0]                  window_set;
  logic [7:0][2*SAMPLE_WIDTH-1:0]        excess_vector;
  logic                                  window_finished;
  logic                                  projection_blocked;
  logic                                  read_p;
  logic                                  read_w;
  logic [7:0]                            read_address;
  logic [3:0]                            ram_enable;
  logic                                  ram_write;
  logic [7:0]                            ram_address;
  logic [63:0]                           ram_data;
  logic [3:0][63:0]                      ram_read_data;
  logic [3:0]                            engine_valid;
  logic                                  engine_antenna;
  logic [2*SAMPLE_WIDTH-1:0]             engine_data;

  // RESET
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // INPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      peak_valid <= '0;
      config_valid <= 1'b0;
    end else begin
      peak_valid <= {peak3_valid, peak2_valid, peak1_valid, peak0_valid};
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    peak_antenna <= {peak3_antenna, peak2_antenna, peak1_antenna, peak0_antenna};
    peak_hit <= {peak3_hit, peak2_hit, peak1_hit, peak0_hit};
    peak_window <= peak0_window;
    peak_index <= {peak3_index, peak2_index, peak1_index, peak0_index};
    peak_set <= {peak3_set, peak2_set, peak1_set, peak0_set};
    peak_excess <= {peak3_excess, peak2_excess, peak1_excess, peak0_excess};
    peak_data <= {peak3_data, peak2_data, peak1_data, peak0_data};
    config_matrix <= cfg_matrix;
    config_address <= cfg_address;
    config_data <= cfg_data;
    config_window <= cfg_window;
  end

  // GATHER
  cfr_peak_gather u_gather (
    .clk               (clk),
    .reset             (reset),
    .peak_valid        (peak_valid),
    .peak_antenna      (peak_antenna),
    .peak_hit          (peak_hit),
    .peak_window       (peak_window),
    .peak_index        (peak_index),
    .peak_set          (peak_set),
    .peak_excess       (peak_excess),
    .peak_data         (peak_data),
    .window_projection (window_projection),
    .window_empty      (window_empty),
    .window_tag        (window_tag),
    .window_index      (window_index),
    .window_set        (window_set),
    .excess_vector     (excess_vector)
  );

  // MATRIX WRITES
  cfr_matrix_queue u_queue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .write_valid        (config_valid),
    .write_matrix       (config_matrix),
    .write_address      (config_address),
    .write_data         (config_data),
    .write_window       (config_window),
    .window_finished    (window_finished),
    .window_tag         (window_tag),
    .projection_blocked (projection_blocked),
    .read_p             (read_p),
    .read_w             (read_w),
    .read_address       (read_address),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_data           (ram_data)
  );

  // MATRIX SRAMS
  // P0 holds P[0][k] and P[1][k], P1 P[2][k] and P[3][k], W0 W[k][0] and
  // W[k][1], W1 W[k][2] and W[k][3], all at address {set, k}.
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    cfr_matrix_ram u_ram (
      .clk        (clk),
      .reset      (reset),
      .enable     (ram_enable[ram]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_data),
      .read_data  (ram_read_data[ram])
    );
  end

  // PROJECTION
  cfr_projection_engine u_engine (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .window_projection  (window_projection),
    .window_empty       (window_empty),
    .window_set         (window_set),
    .excess_vector      (excess_vector),
    .projection_blocked (projection_blocked),
    .window_finished    (window_finished),
    .read_p             (read_p),
    .read_w             (read_w),
    .read_address       (read_address),
    .p_data             (ram_read_data[1:0]),
    .w_data             (ram_read_data[3:2]),
    .coef_valid         (engine_valid),
    .coef_antenna       (engine_antenna),
    .coef_data          (engine_data)
  );

  // OUTPUT PORT REGISTERS
  // Every lane has its own registers, placed at its own pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid <= '0;
    end else begin
      coef_valid <= engine_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_coef
    always_ff @(posedge clk) begin
      coef_antenna[lane] <= engine_antenna;
      coef_window[lane] <= window_tag;
      coef_index[lane] <= window_index;
      coef_set[lane] <= window_set;
      coef_data[lane] <= engine_data;
    end
  end

  assign coef0_valid = coef_valid[0];
  assign coef0_antenna = coef_antenna[0];
  assign coef0_window = coef_window[0];
  assign coef0_index = coef_index[0];
  assign coef0_set = coef_set[0];
  assign coef0_data = coef_data[0];

  assign coef1_valid = coef_valid[1];
  assign coef1_antenna = coef_antenna[1];
  assign coef1_window = coef_window[1];
  assign coef1_index = coef_index[1];
  assign coef1_set = coef_set[1];
  assign coef1_data = coef_data[1];

  assign coef2_valid = coef_valid[2];
  assign coef2_antenna = coef_antenna[2];
  assign coef2_window = coef_window[2];
  assign coef2_index = coef_index[2];
  assign coef2_set = coef_set[2];
  assign coef2_data = coef_data[2];

  assign coef3_valid = coef_valid[3];
  assign coef3_antenna = coef_antenna[3];
  assign coef3_window = coef_window[3];
  assign coef3_index = coef_index[3];
  assign coef3_set = coef_set[3];
  assign coef3_data = coef_data[3];

  // SCAN
  assign scan_out = '0;

endmodule
