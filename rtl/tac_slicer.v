// ======================================================================
// tac_slicer.v : hard decisions and soft samples
// ======================================================================

module tac_slicer (
  input         clk,
  input         rst,
  input         scan_mode,
  input  [79:0] eq_s7_y,
  input  [5:0]  eq_s7_tag,
  input  [9:0]  eq_s7_index,
  output [7:0]  sl_s8_dec,
  output [23:0] sl_s8_soft,
  output [5:0]  sl_s8_tag,
  output [9:0]  sl_s8_index
);

  genvar i, b, l;

  wire [7:0]  sl_dec_next;
  wire [23:0] sl_soft_next;
  wire        sl_live = eq_s7_tag[0];

  // ====================================================================
  // Reset copy
  // ====================================================================

  wire unit_rst;

  tac_reset_copy u_reset_copy (
    .clk       (clk),
    .rst_in    (rst),
    .scan_mode (scan_mode),
    .rst_out   (unit_rst)
  );

  // ====================================================================
  // Stage 8: a = y >= 0, s = sat6(rne(y, 8))
  // ====================================================================

  // Each decision is {minus, plus}; both are low outside the window so
  // that the pulse rebuild sees a = 0 there.
  generate
    for (i = 0; i < 4; i = i + 1) begin : sample
      wire [19:0] y = eq_s7_y[20 * i +: 20];

      assign sl_dec_next[2 * i]     = sl_live & ~y[19];
      assign sl_dec_next[2 * i + 1] = sl_live & y[19];

      // y + 128 as an increment from bit 7
      (* keep = "true" *) wire [13*5-1:0] pro;
      assign pro[12:0] = y[19:7];
      for (l = 0; l < 4; l = l + 1) begin : prefix
        for (b = 0; b < 13; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign pro[13 * (l + 1) + b] = pro[13 * l + b] & pro[13 * l + b - (1 << l)];
          end else begin : hold
            assign pro[13 * (l + 1) + b] = pro[13 * l + b];
          end
        end
      end
      wire [12:0] upper = y[19:7] ^ {pro[13 * 4 +: 12], 1'b1};
      wire        tie   = ~upper[0] & ~|y[6:0];
      wire [11:0] round = {upper[12:2], upper[1] & ~tie};
      wire        high  = ~round[11] & (|round[10:5]);
      wire        low   = round[11] & ~(&round[10:5]);
      assign sl_soft_next[6 * i +: 6] = high ? 6'h1F : low ? 6'h20 : round[5:0];
    end
  endgenerate

  reg [7:0]  sl_s8_dec_q;
  reg [23:0] sl_s8_soft_q;
  reg [5:0]  sl_s8_tag_q;
  reg [9:0]  sl_s8_index_q;

  always @(posedge clk) begin
    sl_s8_soft_q  <= sl_soft_next;
    sl_s8_index_q <= eq_s7_index;
  end

  always @(posedge clk) begin
    if (unit_rst) begin
      sl_s8_dec_q <= 8'd0;
      sl_s8_tag_q <= 6'd0;
    end else begin
      sl_s8_dec_q <= sl_dec_next;
      sl_s8_tag_q <= eq_s7_tag;
    end
  end

  assign sl_s8_dec   = sl_s8_dec_q;
  assign sl_s8_soft  = sl_s8_soft_q;
  assign sl_s8_tag   = sl_s8_tag_q;
  assign sl_s8_index = sl_s8_index_q;

endmodule
