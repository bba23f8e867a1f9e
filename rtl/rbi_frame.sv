// Rotation matrix of a body from its new quaternion.
module rbi_frame (
  input  logic clk,
  input  logic rst,
  input  logic advance,
  input  logic in_valid,
  input  logic [127:0] in_q,
  output logic out_valid,
  output logic [287:0] out_matrix
);

  localparam int ROUND = rbi_pkg::FA;
  localparam int PRODUCT_W = 66;

  logic load;

  assign load = in_valid & advance;

  // CONTROL
  // The step counts advancing cycles since the load, 0 when idle. Operand
  // selects and chain shifts are decoded from the following step and
  // registered. That decode leaves out in_valid, so idle decodes as step 1.
  logic [3:0] step;
  logic [3:0] next_step;
  logic [3:0] following_step;
  logic done;
  logic [1:0] first_index;
  logic [1:0] second_index;
  logic square_step;
  logic sum_shift;
  logic difference_shift;

  always_comb begin
    if ((step == 4'd13) || (step == '0)) begin
      following_step = '0;
    end else begin
      following_step = step + 4'd1;
    end
    next_step = in_valid ? 4'd1 : following_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      done <= 1'b0;
      first_index <= '0;
      second_index <= '0;
      square_step <= 1'b0;
      sum_shift <= 1'b0;
      difference_shift <= 1'b0;
    end else if (advance) begin
      step <= next_step;
      done <= (step == 4'd13);
      case (following_step)
        4'd0: {first_index, second_index} <= {2'd0, 2'd3};
        4'd1: {first_index, second_index} <= {2'd0, 2'd3};
        4'd2: {first_index, second_index} <= {2'd1, 2'd3};
        4'd3: {first_index, second_index} <= {2'd0, 2'd2};
        4'd4: {first_index, second_index} <= {2'd2, 2'd3};
        4'd5: {first_index, second_index} <= {2'd0, 2'd1};
        4'd6: {first_index, second_index} <= {2'd0, 2'd3};
        4'd7: {first_index, second_index} <= {2'd1, 2'd2};
        4'd8: {first_index, second_index} <= {2'd0, 2'd1};
        default: {first_index, second_index} <= {2'd3, 2'd2};
      endcase
      square_step <= (following_step >= 4'd6);
      sum_shift <= (following_step == 4'd5) || (following_step == 4'd7) || (following_step == 4'd9)
                || (following_step == 4'd11) || (following_step == 4'd13);
      difference_shift <= (following_step == 4'd5) || (following_step == 4'd7) || (following_step == 4'd9)
                       || (following_step == 4'd11);
    end
  end

  assign out_valid = done & advance;

  // QUATERNION
  logic [31:0] quaternion [4];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++) begin
        quaternion[i] <= in_q[32*i +: 32];
      end
    end
  end

  // OPERANDS
  // Ten products in this order: q1 2q2, q0 2q3, q1 2q3, q0 2q2, q2 2q3, q0 2q1,
  // then (q0+q3)(q0-q3), (q1+q2)(q1-q2), (q0+q1)(q0-q1), (q3+q2)(q3-q2). Each
  // pair gives a sum and a difference, and a square difference is one
  // product, so no entry needs more than two terms. The first pair is taken
  // straight from in_q.
  logic square;
  logic [31:0] first_component;
  logic [31:0] second_component;
  logic signed [32:0] first_operand;
  logic signed [32:0] second_operand;

  // The operand flops hold while advance is low, so in_valid alone selects in_q.
  // The first pair needs no sum, only q1 and 2 q2, so in_q bypasses the adders.
  assign square = square_step;
  assign first_component = quaternion[first_index];
  assign second_component = quaternion[second_index];

  logic signed [32:0] first_wide;
  logic signed [32:0] second_wide;

  assign first_wide = {first_component[31], first_component};
  assign second_wide = {second_component[31], second_component};

  // Both sums go through the adder module, which synthesis maps for speed.
  logic [32:0] first_sum;
  logic [32:0] second_sum;

  rbi_adder #(
    .WIDTH(33)
  ) u_first_sum (
    .a     (first_wide),
    .b     (square ? second_wide : 33'sd0),
    .carry (1'b0),
    .sum   (first_sum)
  );

  rbi_adder #(
    .WIDTH(33)
  ) u_second_sum (
    .a     (square ? first_wide : second_wide),
    .b     (second_wide ^ {33{square}}),
    .carry (square),
    .sum   (second_sum)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      if (in_valid) begin
        first_operand <= {in_q[63], in_q[63:32]};
        second_operand <= {in_q[95:64], 1'b0};
      end else begin
        first_operand <= first_sum;
        second_operand <= second_sum;
      end
    end
  end

  // PRODUCT
  logic signed [PRODUCT_W-1:0] product;
  logic [61:0] held_product;  // bits 61:0 decide every entry

  rbi_multiplier #(
    .A_WIDTH(33),
    .B_WIDTH(33)
  ) u_multiplier (
    .clk(clk),
    .enable(advance),
    .a(first_operand),
    .b(second_operand),
    .product(product)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      held_product <= product[61:0];
    end
  end

  // SUM AND DIFFERENCE
  // Entry = rnd(held +/- product, 30). The low 30 bits give a carry of 0 to 2
  // into bits 61:30, which are added apart, so no adder reaches 40 bits.
  localparam logic [31:0] HALF_ROUND = 32'(1) << (ROUND - 1);

  logic [31:0] sum_low;
  logic [31:0] difference_low;
  logic [31:0] sum_high;
  logic [31:0] difference_high;
  logic [1:0] sum_carry;
  logic [1:0] difference_carry;

  logic [ROUND-1:0] product_low_inverted;

  assign product_low_inverted = ~product[ROUND-1:0];
  assign sum_low = 32'(held_product[ROUND-1:0]) + 32'(product[ROUND-1:0]) + HALF_ROUND;
  assign difference_low = 32'(held_product[ROUND-1:0]) + 32'(product_low_inverted) + HALF_ROUND + 32'd1;

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_carry <= sum_low[31:ROUND];
      difference_carry <= difference_low[31:ROUND];
      sum_high <= held_product[61:ROUND] + product[61:ROUND];
      difference_high <= held_product[61:ROUND] + ~product[61:ROUND];
    end
  end

  // ENTRIES
  // Two chains shift in a pair's entries: sums a12, a31, a23, a11, a33 and
  // differences a21, a13, a32, a22. The last pair's difference is not used.
  logic [31:0] sum_entry [5];
  logic [31:0] difference_entry [4];

  always_ff @(posedge clk) begin
    if (advance) begin
      if (sum_shift) begin
        for (int i = 0; i < 4; i++) begin
          sum_entry[i] <= sum_entry[i+1];
        end
        sum_entry[4] <= sum_high + 32'(sum_carry);
      end
      if (difference_shift) begin
        for (int i = 0; i < 3; i++) begin
          difference_entry[i] <= difference_entry[i+1];
        end
        difference_entry[3] <= difference_high + 32'(difference_carry);
      end
    end
  end

  assign out_matrix = {sum_entry[4], difference_entry[2], sum_entry[1],
                       sum_entry[2], difference_entry[3], difference_entry[0],
                       difference_entry[1], sum_entry[0], sum_entry[3]};

endmodule
