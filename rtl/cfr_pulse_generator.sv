// One pulse generator: an active and a pending pulse, its table words and the partial products of c*p.
module cfr_pulse_generator (
  input  logic               clk,
  input  logic               reset,
  input  logic               arm,                // this generator takes the armed coefficient
  input  logic [31:0]        arm_coefficient,
  input  logic [4:0]         arm_set,
  input  logic [2:0]         arm_select,
  input  logic [7:0]         arm_offset,         // offset of the next valid sample
  input  logic               step,               // a valid delayed sample is processed
  input  logic [4:0]         sample_set,
  input  logic               granted,
  input  logic               returned,
  input  logic               return_parity,
  input  logic [31:0]        read_data,
  output logic               request,
  output logic               urgent,             // the word asked for is needed by the next valid sample
  output logic               soon,               // it is needed by the sample after that
  output logic [7:0]         request_address,
  output logic               active,
  output logic               pending,
  output logic [7:0]         active_offset,
  output logic signed [23:0] product_high,       // c times the sample's high byte
  output logic signed [23:0] product_low         // c times the sample's low byte
);

  logic [31:0]              active_coefficient;
  logic [4:0]               active_set;
  logic [2:0]               active_select;
  logic [31:0]              pending_coefficient;
  logic [4:0]               pending_set;
  logic [2:0]               pending_select;
  logic [7:0]               pending_offset;
  logic [1:0]               ahead;               // words granted and not yet played out
  logic [1:0][31:0]         word;
  logic                     started;
  logic                     last_word;
  logic                     to_pending;
  logic [4:0]               word_index;
  logic                     hit;
  logic                     pop;
  logic                     ends;
  logic                     first_cycle;
  logic                     second_cycle;
  logic                     used_half;
  logic                     used_parity;
  logic [15:0]              second_part;
  logic [31:0]              fetched;
  logic [15:0]              multiplier_sample;
  logic signed [15:0]       multiplier_coefficient;
  logic signed [7:0]        sample_high;
  logic signed [8:0]        sample_low;

  // STATE
  assign started = active & (active_offset[7:6] == 2'b00);
  assign last_word = active_offset[5:1] == 5'd31;

  // TABLE REQUEST
  // The next word to fetch is ahead of the word that the next sample plays. Past the last
  // word of the active pulse the index wraps to word 0 of the pending pulse.
  assign to_pending = started & last_word & (ahead == 2'd1);
  assign word_index = (started ? active_offset[5:1] : 5'd0) + 5'(ahead[0]);
  assign request_address = {to_pending ? pending_select : active_select, word_index};
  assign request = active & ~granted & ~ahead[1] & (~to_pending | pending);
  assign urgent = started & (ahead == 2'd0);
  assign soon = (started & (ahead == 2'd1) & active_offset[0])
              | (active & (ahead == 2'd0) & (active_offset == 8'hff));

  // SAMPLE
  // A pending pulse moves up when the active one plays its last offset.
  assign hit = started & (active_set == sample_set);
  assign pop = started & active_offset[0];
  assign ends = started & (active_offset[5:0] == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      pending <= 1'b0;
      ahead <= '0;
      first_cycle <= 1'b0;
      second_cycle <= 1'b0;
    end else begin
      ahead <= ahead + 2'(granted) - 2'(step & pop);
      first_cycle <= step & hit;
      second_cycle <= first_cycle;
      if (step & ends) begin
        active <= pending;
        pending <= 1'b0;
      end
      if (arm) begin
        active <= 1'b1;
        pending <= active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      active_offset <= ends ? pending_offset + 8'd1 : active_offset + 8'd1;
      pending_offset <= pending_offset + 8'd1;
      used_half <= active_offset[0];
      used_parity <= active_offset[1];
      second_part <= active_coefficient[31:16];
    end
    if (step & ends) begin
      active_coefficient <= pending_coefficient;
      active_set <= pending_set;
      active_select <= pending_select;
    end
    if (arm & ~active) begin
      active_coefficient <= arm_coefficient;
      active_set <= arm_set;
      active_select <= arm_select;
      active_offset <= arm_offset;
    end
    if (arm & active) begin
      pending_coefficient <= arm_coefficient;
      pending_set <= arm_set;
      pending_select <= arm_select;
      pending_offset <= arm_offset;
    end
    if (returned) begin
      word[return_parity] <= read_data;
    end
  end

  // OPERANDS
  // The sample is taken in the first and the second cycle, a word that returns in the first
  // cycle straight from the table. The coefficient is taken with the sample step, I part
  // first, because a pulse that ends there leaves the active registers.
  assign fetched = (returned & (return_parity == used_parity)) ? read_data : word[used_parity];

  always_ff @(posedge clk) begin
    multiplier_sample <= (first_cycle | second_cycle) ? (used_half ? fetched[31:16] : fetched[15:0]) : 16'd0;
    if (step) begin
      multiplier_coefficient <= hit ? active_coefficient[15:0] : 16'd0;
    end else if (second_cycle) begin
      multiplier_coefficient <= second_part;
    end
  end

  // PARTIAL PRODUCTS
  // The sample is split into its signed high byte and unsigned low byte. The bank adds the
  // two partial products with those of the other generators.
  assign sample_high = multiplier_sample[15:8];
  assign sample_low = {1'b0, multiplier_sample[7:0]};

  always_ff @(posedge clk) begin
    product_high <= 24'(multiplier_coefficient * sample_high);
    product_low <= 24'(multiplier_coefficient * sample_low);
  end

  // CHECKS
`ifdef CFR_CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(step && arm));
    end
  end
`endif

endmodule
