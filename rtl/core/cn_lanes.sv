// Check-node lanes with the running two-minimum of each row.
module cn_lanes #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [3:0]          offset,
  input  logic [LANES-1:0]    lane_mask,        // active lanes of the job

  // align and decode
  input  logic                shift_valid,
  input  logic [8*LANES-1:0]  aligned,
  input  logic [4:0]          decode_pos,
  input  logic                decode_zero,      // first iteration, no old message
  input  logic [32*LANES-1:0] message_a,
  input  logic [3*LANES-1:0]  message_b,

  // subtract
  input  logic                subtract_valid,
  output logic [8*LANES-1:0]  variable_word,    // v per lane
  output logic [LANES-1:0]    hard_read,        // hard decision of L as read

  // two-minimum
  input  logic                update_valid,
  input  logic                update_first,
  input  logic [4:0]          update_pos,

  // row result
  input  logic                final_load,
  output logic [LANES-1:0]    row_parity,       // valid while final_load is high
  output logic [35*LANES-1:0] final_message,

  // check-to-variable
  input  logic                select_valid,
  input  logic [4:0]          select_pos,
  input  logic                delay_valid,
  output logic [6*LANES-1:0]  check_message     // {sign before v, magnitude} per lane
);

  // Message of one row in each lane: [4:0] first minimum, [9:5] second minimum (both after
  // the offset and the limit of 31), [14:10] position of the first minimum, [15] XOR of all
  // signs, [34:16] signs.

  // STAGE CLOCKS
  logic shift_clk;
  logic subtract_clk;
  logic update_clk;
  logic final_clk;
  logic select_clk;
  logic delay_clk;

  clock_gate u_shift_gate (.clk(clk), .enable(shift_valid), .test_enable(scan_en), .gated_clk(shift_clk));
  clock_gate u_subtract_gate (.clk(clk), .enable(subtract_valid), .test_enable(scan_en), .gated_clk(subtract_clk));
  clock_gate u_update_gate (.clk(clk), .enable(update_valid), .test_enable(scan_en), .gated_clk(update_clk));
  clock_gate u_final_gate (.clk(clk), .enable(final_load), .test_enable(scan_en), .gated_clk(final_clk));
  clock_gate u_select_gate (.clk(clk), .enable(select_valid), .test_enable(scan_en), .gated_clk(select_clk));
  clock_gate u_delay_gate (.clk(clk), .enable(delay_valid), .test_enable(scan_en), .gated_clk(delay_clk));

  // ALIGN AND DECODE
  logic [7:0] posterior [LANES];
  logic [5:0] check_old [LANES];     // {sign, magnitude}

  always_ff @(posedge shift_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [31:0] word;
      logic [18:0] signs;
      logic [4:0]  magnitude;
      logic        sign;
      word      = message_a[32*k +: 32];
      signs     = {message_b[3*k +: 3], word[31:16]};
      magnitude = (decode_pos == word[14:10]) ? word[9:5] : word[4:0];
      sign      = word[15] ^ signs[decode_pos];
      posterior[k] <= aligned[8*k +: 8];
      check_old[k] <= (decode_zero || !lane_mask[k]) ? 6'd0 : {sign, magnitude};
    end
  end

  // SUBTRACT
  logic [7:0]       variable [LANES];
  logic [LANES-1:0] hard;

  always_ff @(posedge subtract_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [8:0] difference;
      logic [7:0] clipped;
      if (check_old[k][5]) begin
        difference = {posterior[k][7], posterior[k]} + {4'b0000, check_old[k][4:0]};
      end else begin
        difference = {posterior[k][7], posterior[k]} - {4'b0000, check_old[k][4:0]};
      end
      if (!difference[8] && difference[7]) begin
        clipped = 8'd127;
      end else if (difference[8] && (!difference[7] || difference[6:0] == 7'd0)) begin
        clipped = 8'h81;            // -127
      end else begin
        clipped = difference[7:0];
      end
      variable[k] <= clipped;
      hard[k]     <= posterior[k][7];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      variable_word[8*k +: 8] = variable[k];
    end
  end

  assign hard_read = hard;

  // TWO-MINIMUM
  logic [6:0]       minimum_first  [LANES];
  logic [6:0]       minimum_second [LANES];
  logic [4:0]       minimum_pos    [LANES];
  logic             sign_xor       [LANES];
  logic             parity         [LANES];
  logic [LANES-1:0] position_signs [19];     // sign of v at each position of the row

  always_ff @(posedge update_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [6:0] magnitude;
      logic       sign;
      sign      = variable[k][7];
      magnitude = sign ? 7'(-variable[k]) : variable[k][6:0];
      if (update_first) begin
        minimum_first[k]  <= magnitude;
        minimum_second[k] <= 7'd127;
        minimum_pos[k]    <= update_pos;
        sign_xor[k]       <= sign;
        parity[k]         <= hard[k];
      end else begin
        if (magnitude < minimum_first[k]) begin
          minimum_first[k]  <= magnitude;
          minimum_second[k] <= minimum_first[k];
          minimum_pos[k]    <= update_pos;
        end else if (magnitude < minimum_second[k]) begin
          minimum_second[k] <= magnitude;
        end
        sign_xor[k] <= sign_xor[k] ^ sign;
        parity[k]   <= parity[k] ^ hard[k];
      end
    end
  end

  for (genvar place = 0; place < 19; place++) begin : g_position
    logic             position_clk;
    logic [LANES-1:0] position;

    clock_gate u_gate (
      .clk(clk),
      .enable(update_valid && update_pos == 5'(place)),
      .test_enable(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk) begin
      for (int k = 0; k < LANES; k++) begin
        position[k] <= variable[k][7];
      end
    end

    assign position_signs[place] = position;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      row_parity[k] = parity[k];
    end
  end

  // ROW RESULT
  logic [34:0] message [LANES];

  function automatic logic [4:0] reduce(input logic [6:0] minimum, input logic [3:0] offset_value);
    logic [6:0] lowered;
    lowered = (minimum > {3'b000, offset_value}) ? minimum - {3'b000, offset_value} : 7'd0;
    return (lowered > 7'd31) ? 5'd31 : lowered[4:0];
  endfunction

  always_ff @(posedge final_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [18:0] signs;
      for (int j = 0; j < 19; j++) begin
        signs[j] = position_signs[j][k];
      end
      message[k] <= {signs, sign_xor[k], minimum_pos[k],
                     reduce(minimum_second[k], offset), reduce(minimum_first[k], offset)};
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      final_message[35*k +: 35] = message[k];
    end
  end

  // CHECK-TO-VARIABLE
  logic [5:0] check_new   [LANES];
  logic [5:0] check_delay [LANES];

  // A row of one edge sends 31 in every lane, the idle lanes too, while the inverse rotation ORs two shifts and
  // needs the idle lanes at zero. Idle lanes therefore take no message, old or new.
  always_ff @(posedge select_clk) begin
    for (int k = 0; k < LANES; k++) begin
      check_new[k] <= !lane_mask[k] ? 6'd0
                    : {message[k][15], (select_pos == message[k][14:10]) ? message[k][9:5] : message[k][4:0]};
    end
  end

  // The selected message waits one cycle for v to come out of the FIFO, which puts the first
  // write-back of a row group ten cycles after its last read, as the sequencer assumes.
  always_ff @(posedge delay_clk) begin
    for (int k = 0; k < LANES; k++) begin
      check_delay[k] <= check_new[k];
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      check_message[6*k +: 6] = check_delay[k];
    end
  end

endmodule
