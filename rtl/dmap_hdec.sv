// Horizontal 2:1 decimator, a polyphase FIR of 2*TAPS taps on TAPS multipliers per component.
// Slots shift through a delay line that each sol fills with the line's first pixel. An odd
// slot from TAPS-1 on sums the even taps, and the next slot sums the odd taps on the same
// multipliers and completes HD column (slot - TAPS) / 2. Column x leaves 7 cycles after
// slot 2x+TAPS entered, whatever the gaps between slots.
module dmap_hdec
  import dmap_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   test_enable,
  input  logic                   rgb_valid,
  input  dmap_tag_t              rgb_tag,
  input  logic [35:0]            rgb_pixel,
  input  logic [12*2*TAPS-1:0]   cfg_hcoef,
  output logic                   hcol_valid,
  output dmap_tag_t              hcol_tag,
  output logic [38:0]            hcol_pixel
);

  localparam int LINE_LENGTH = 2 * TAPS - 1;
  localparam int GROUPS = (TAPS + 3) / 4;
  localparam int COUNT_BITS = $clog2(TAPS + 2);
  localparam int PART_BITS = 18;
  localparam int PRODUCT_BITS = 24;
  localparam int GROUP_BITS = 26;
  localparam int PHASE_BITS = 28;
  localparam int SUM_BITS = 29;
  localparam logic [SUM_BITS-1:0] ROUND = SUM_BITS'(512);

  function automatic logic [12:0] clip(input logic signed [SUM_BITS-1:0] sum);
    if (sum[SUM_BITS-1])
      return '0;
    else if (|sum[SUM_BITS-2:23])
      return '1;
    else
      return sum[22:10];
  endfunction

  // slot position in the line
  logic                  control_clk;
  logic [COUNT_BITS-1:0] slot_count;
  logic                  slot_odd;
  logic [COUNT_BITS-1:0] slot_index;
  logic                  index_odd;
  logic                  even_taps;
  logic                  odd_taps;
  logic                  first_column;

  dmap_clock_gate u_control_gate (
    .clk(clk),
    .enable(rgb_valid | srst),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  assign slot_index = rgb_tag.sol ? '0 : slot_count;
  assign index_odd = rgb_tag.sol ? 1'b0 : slot_odd;
  assign even_taps = index_odd && slot_index >= COUNT_BITS'(TAPS - 1);
  assign odd_taps = !index_odd && slot_index >= COUNT_BITS'(TAPS);
  assign first_column = slot_index == COUNT_BITS'(TAPS);

  // The count saturates at TAPS+1, beyond which only the parity matters.
  always_ff @(posedge control_clk) begin
    if (srst) begin
      slot_count <= '0;
      slot_odd <= 1'b0;
    end else begin
      slot_count <= (slot_index == COUNT_BITS'(TAPS + 1)) ? slot_index : slot_index + 1'b1;
      slot_odd <= !index_odd;
    end
  end

  // valid pipeline
  logic event1;
  logic event2;
  logic event3;
  logic event4;
  logic event5;
  logic event6;
  logic odd6;

  always_ff @(posedge clk) begin
    if (srst) begin
      event1 <= 1'b0;
      event2 <= 1'b0;
      event3 <= 1'b0;
      event4 <= 1'b0;
      event5 <= 1'b0;
      event6 <= 1'b0;
      hcol_valid <= 1'b0;
    end else begin
      event1 <= rgb_valid && (even_taps || odd_taps);
      event2 <= event1;
      event3 <= event2;
      event4 <= event3;
      event5 <= event4;
      event6 <= event5;
      hcol_valid <= event6 && odd6;
    end
  end

  // delay line and coefficient select
  // Multiplier m always takes delay position 2m, which holds an odd slot for the even taps
  // and, one slot later, an even slot for the odd taps.
  logic            stage1_clk;
  logic [35:0]     pixel_delay [LINE_LENGTH];
  logic [TAPS-1:0] last_delay;
  logic [TAPS-1:0] pad_delay;
  logic [11:0]     coef [TAPS];
  logic            line_sof;
  logic            stage1_first;
  logic            stage1_odd;
  logic            stage1_flush;

  dmap_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rgb_valid),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    pixel_delay[0] <= rgb_pixel;
    for (int j = 1; j < LINE_LENGTH; j++)
      pixel_delay[j] <= rgb_tag.sol ? rgb_pixel : pixel_delay[j-1];

    last_delay[0] <= rgb_tag.last;
    pad_delay[0] <= rgb_tag.pad;
    for (int j = 1; j < TAPS; j++) begin
      last_delay[j] <= rgb_tag.sol ? 1'b0 : last_delay[j-1];
      pad_delay[j] <= rgb_tag.sol ? 1'b0 : pad_delay[j-1];
    end

    for (int m = 0; m < TAPS; m++)
      coef[m] <= odd_taps ? cfg_hcoef[12*(2*TAPS-1-2*m) +: 12] : cfg_hcoef[12*(2*TAPS-2-2*m) +: 12];

    if (rgb_tag.sol)
      line_sof <= rgb_tag.sof;
    stage1_first <= first_column;
    stage1_odd <= odd_taps;
    stage1_flush <= rgb_tag.flush;
  end

  // partial products
  // The coefficient splits into an unsigned low part of 6 bits and a signed high part.
  logic                        stage2_clk;
  logic [PART_BITS-1:0]        low_part [TAPS][3];
  logic signed [PART_BITS-1:0] high_part [TAPS][3];
  dmap_tag_t                   tag2;
  logic                        odd2;

  dmap_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(event1),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int m = 0; m < TAPS; m++) begin
      for (int c = 0; c < 3; c++) begin
        low_part[m][c] <= pixel_delay[2*m][12*c +: 12] * coef[m][5:0];
        high_part[m][c] <= $signed({1'b0, pixel_delay[2*m][12*c +: 12]}) * $signed(coef[m][11:6]);
      end
    end
    tag2.sof <= stage1_first && line_sof;
    tag2.sol <= stage1_first;
    tag2.last <= last_delay[TAPS-1];
    tag2.pad <= pad_delay[TAPS-1];
    tag2.flush <= stage1_flush;
    odd2 <= stage1_odd;
  end

  // products
  logic                           stage3_clk;
  logic signed [PRODUCT_BITS-1:0] product [TAPS][3];
  dmap_tag_t                      tag3;
  logic                           odd3;

  dmap_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(event2),
    .test_enable(test_enable),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int m = 0; m < TAPS; m++) begin
      for (int c = 0; c < 3; c++)
        product[m][c] <= {high_part[m][c], 6'b0} + PRODUCT_BITS'(low_part[m][c]);
    end
    tag3 <= tag2;
    odd3 <= odd2;
  end

  // sums of four products
  logic                         stage4_clk;
  logic signed [GROUP_BITS-1:0] group_next [GROUPS][3];
  logic signed [GROUP_BITS-1:0] group_sum [GROUPS][3];
  dmap_tag_t                    tag4;
  logic                         odd4;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < 3; c++) begin
        group_next[g][c] = '0;
        for (int m = 4 * g; m < 4 * g + 4 && m < TAPS; m++)
          group_next[g][c] = group_next[g][c] + GROUP_BITS'(product[m][c]);
      end
    end
  end

  dmap_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(event3),
    .test_enable(test_enable),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    group_sum <= group_next;
    tag4 <= tag3;
    odd4 <= odd3;
  end

  // phase sums
  logic                         stage5_clk;
  logic signed [PHASE_BITS-1:0] phase_next [3];
  logic signed [PHASE_BITS-1:0] phase_sum [3];
  dmap_tag_t                    tag5;
  logic                         odd5;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      phase_next[c] = '0;
      for (int g = 0; g < GROUPS; g++)
        phase_next[c] = phase_next[c] + PHASE_BITS'(group_sum[g][c]);
    end
  end

  dmap_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(event4),
    .test_enable(test_enable),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    phase_sum <= phase_next;
    tag5 <= tag4;
    odd5 <= odd4;
  end

  // column sum
  // The even taps start the sum with the rounding half, and the odd taps, which may come
  // any number of cycles later, complete it.
  logic                       stage6_clk;
  logic signed [SUM_BITS-1:0] column_sum [3];
  dmap_tag_t                  tag6;

  dmap_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(event5),
    .test_enable(test_enable),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    for (int c = 0; c < 3; c++)
      column_sum[c] <= (odd5 ? column_sum[c] : ROUND) + SUM_BITS'(phase_sum[c]);
    tag6 <= tag5;
    odd6 <= odd5;
  end

  // round, clip and output
  logic stage7_clk;

  dmap_clock_gate u_stage7_gate (
    .clk(clk),
    .enable(event6 && odd6),
    .test_enable(test_enable),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    for (int c = 0; c < 3; c++)
      hcol_pixel[13*c +: 13] <= clip(column_sum[c]);
    hcol_tag <= tag6;
  end

endmodule
