// One register stage of the broadcast, at a quarter point of the tile row. The top has two, one
// for each half of the row, so that every tile still sees the same beat in the same cycle, one
// cycle after bcast_launch sends it. The plan adds the stage once placed timing leaves the
// flop-to-flop broadcast less than 15% of the period; the top's global route read -144 ps on it.
module bcast_stage
  import gpm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_refine,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [3:0]         in_sb_x,
  input  logic [3:0]         in_sb_y,
  input  logic [1:0]         in_width,
  input  logic [1:0]         in_height,
  input  logic [2:0]         in_cand_count,
  input  logic [BCAST_W-1:0] in_data,

  output logic               bc_valid,
  output logic               bc_refine,
  output logic               bc_first,
  output logic               bc_last,
  output logic [3:0]         bc_sb_x,
  output logic [3:0]         bc_sb_y,
  output logic [1:0]         bc_width,
  output logic [1:0]         bc_height,
  output logic [2:0]         bc_cand_count,
  output logic [BCAST_W-1:0] bc_data
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= in_valid;
    end
  end

  // beat registers, loaded only with a beat, as in bcast_launch
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst | in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      bc_refine <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      bc_sb_x <= 4'd0;
      bc_sb_y <= 4'd0;
      bc_width <= 2'd0;
      bc_height <= 2'd0;
      bc_cand_count <= 3'd0;
      bc_data <= '0;
    end else begin
      bc_refine <= in_refine;
      bc_first <= in_first;
      bc_last <= in_last;
      bc_sb_x <= in_sb_x;
      bc_sb_y <= in_sb_y;
      bc_width <= in_width;
      bc_height <= in_height;
      bc_cand_count <= in_cand_count;
      bc_data <= in_data;
    end
  end

endmodule
