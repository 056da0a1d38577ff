// ============================================================================
// dr37_cells.v : cells added by the insertion spacing ECO
// ============================================================================

// The inputs are taken from the QN pins of the release 1.0 flops, so reset,
// fill_inserted_n and word_valid_n are complements of the RTL's decode_rst_n,
// fill_inserted and word_valid. The count is held inverted in the same way
// (count_n), and its five flops form one chain segment from scan_in to
// scan_out.
module dr37_insertion_spacing (
  input  clk,
  input  reset,
  input  scan_en,
  input  scan_in,
  input  fill_inserted_n,
  input  word_valid_n,
  input  below_low_frozen,
  output below_low_next,
  output scan_out
);

  wire [4:0] count_n;
  wire [4:0] count_next;
  wire [4:0] toggle;
  wire [4:0] flipped;
  wire       loaded_2;
  wire       loaded_4;
  wire       count_zero;
  wire       reset_n;
  wire       inserted;
  wire       step;

  // Count state
  SDFHx1_ASAP7_75t_L eco_dr37_count_0 (.CLK(clk), .D(count_next[0]), .SE(scan_en), .SI(scan_in),    .QN(count_n[0]));
  SDFHx1_ASAP7_75t_L eco_dr37_count_1 (.CLK(clk), .D(count_next[1]), .SE(scan_en), .SI(count_n[0]), .QN(count_n[1]));
  SDFHx1_ASAP7_75t_L eco_dr37_count_2 (.CLK(clk), .D(count_next[2]), .SE(scan_en), .SI(count_n[1]), .QN(count_n[2]));
  SDFHx1_ASAP7_75t_L eco_dr37_count_3 (.CLK(clk), .D(count_next[3]), .SE(scan_en), .SI(count_n[2]), .QN(count_n[3]));
  SDFHx1_ASAP7_75t_L eco_dr37_count_4 (.CLK(clk), .D(count_next[4]), .SE(scan_en), .SI(count_n[3]), .QN(count_n[4]));

  assign scan_out = count_n[4];

  // Zero test and the step on a delivered block
  AND5x1_ASAP7_75t_L  eco_dr37_zero     (.A(count_n[0]), .B(count_n[1]), .C(count_n[2]), .D(count_n[3]), .E(count_n[4]), .Y(count_zero));
  NOR2x1_ASAP7_75t_L  eco_dr37_step     (.A(word_valid_n), .B(count_zero), .Y(step));
  INVx1_ASAP7_75t_L   eco_dr37_reset    (.A(reset), .Y(reset_n));
  INVx1_ASAP7_75t_L   eco_dr37_inserted (.A(fill_inserted_n), .Y(inserted));

  // Decrement: a bit flips on a step when every lower bit is zero
  assign toggle[0] = step;
  AND2x2_ASAP7_75t_L  eco_dr37_toggle_1 (.A(step), .B(count_n[0]), .Y(toggle[1]));
  AND3x1_ASAP7_75t_L  eco_dr37_toggle_2 (.A(step), .B(count_n[0]), .C(count_n[1]), .Y(toggle[2]));
  AND4x1_ASAP7_75t_L  eco_dr37_toggle_3 (.A(step), .B(count_n[0]), .C(count_n[1]), .D(count_n[2]), .Y(toggle[3]));
  AND5x1_ASAP7_75t_L  eco_dr37_toggle_4 (.A(step), .B(count_n[0]), .C(count_n[1]), .D(count_n[2]), .E(count_n[3]), .Y(toggle[4]));

  XNOR2x1_ASAP7_75t_L eco_dr37_flip_0   (.A(count_n[0]), .B(toggle[0]), .Y(flipped[0]));
  XNOR2x1_ASAP7_75t_L eco_dr37_flip_1   (.A(count_n[1]), .B(toggle[1]), .Y(flipped[1]));
  XNOR2x1_ASAP7_75t_L eco_dr37_flip_2   (.A(count_n[2]), .B(toggle[2]), .Y(flipped[2]));
  XNOR2x1_ASAP7_75t_L eco_dr37_flip_3   (.A(count_n[3]), .B(toggle[3]), .Y(flipped[3]));
  XNOR2x1_ASAP7_75t_L eco_dr37_flip_4   (.A(count_n[4]), .B(toggle[4]), .Y(flipped[4]));

  // Reset clears, an insertion loads 20 (binary 10100)
  AND3x1_ASAP7_75t_L  eco_dr37_next_0   (.A(reset_n), .B(fill_inserted_n), .C(flipped[0]), .Y(count_next[0]));
  AND3x1_ASAP7_75t_L  eco_dr37_next_1   (.A(reset_n), .B(fill_inserted_n), .C(flipped[1]), .Y(count_next[1]));
  OR2x2_ASAP7_75t_L   eco_dr37_load_2   (.A(inserted), .B(flipped[2]), .Y(loaded_2));
  AND2x2_ASAP7_75t_L  eco_dr37_next_2   (.A(reset_n), .B(loaded_2), .Y(count_next[2]));
  AND3x1_ASAP7_75t_L  eco_dr37_next_3   (.A(reset_n), .B(fill_inserted_n), .C(flipped[3]), .Y(count_next[3]));
  OR2x2_ASAP7_75t_L   eco_dr37_load_4   (.A(inserted), .B(flipped[4]), .Y(loaded_4));
  AND2x2_ASAP7_75t_L  eco_dr37_next_4   (.A(reset_n), .B(loaded_4), .Y(count_next[4]));

  // Insertion allowed only with the count at zero and none just made
  AND3x1_ASAP7_75t_L  eco_dr37_below_low (.A(below_low_frozen), .B(fill_inserted_n), .C(count_zero), .Y(below_low_next));

endmodule
