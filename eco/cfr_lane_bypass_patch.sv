// Release 1.1 patch logic of the lane, from 1.0 register outputs and inputs to the registers it feeds.
module cfr_lane_bypass_patch (
  input  logic        reset_qn,                 // register outputs, inverted as the scan flip-flops give them
  input  logic        in_token_qn,
  input  logic        in_config_qn,
  input  logic        in_broadcast_qn,
  input  logic [1:0]  in_lane_qn,
  input  logic [1:0]  strap_qn,
  input  logic [1:0]  in_target_qn,
  input  logic [7:0]  in_address_qn,
  input  logic [1:0]  in_data_qn,
  input  logic [2:0]  in_slot_qn,
  input  logic        record_valid_qn,
  input  logic        second_record_qn,
  input  logic [1:0]  bypass_qn,
  input  logic [1:0]  record_bypass_qn,
  input  logic [1:0]  arm_d,                    // the 1.0 register inputs
  input  logic [13:0] tail_d,
  output logic [1:0]  bypass_d,
  output logic [1:0]  record_bypass_d,
  output logic [1:0]  arm_new_d,
  output logic [13:0] tail_new_d
);

  logic       reset;
  logic       token;
  logic       take;
  logic       bypass_write;
  logic       closing_token;
  logic [1:0] bypass;
  logic [1:0] record_bypass;
  logic       masked;

  assign reset = !reset_qn;
  assign token = !in_token_qn;
  assign bypass = ~bypass_qn;
  assign record_bypass = ~record_bypass_qn;

  // REGISTER 3
  assign take = token & !in_config_qn & (!in_broadcast_qn | (in_lane_qn == strap_qn));
  assign bypass_write = take & (~in_target_qn == 2'd2) & (~in_address_qn == 8'd3);
  assign bypass_d = reset ? 2'b00 : (bypass_write ? ~in_data_qn : bypass);

  // HELD COPY FOR THE RECORDS
  assign closing_token = token & (in_slot_qn == 3'b111);
  assign record_bypass_d = reset ? 2'b00 : (closing_token ? bypass : record_bypass);

  // RECORD MASK
  // Hit, index and set of the record pushed into the scaler's record buffer.
  assign masked = !record_valid_qn & (second_record_qn ? record_bypass[0] : record_bypass[1]);
  assign tail_new_d = tail_d & ~{14{masked}};

  // ARMING MASK
  assign arm_new_d = arm_d & ~bypass;

endmodule
