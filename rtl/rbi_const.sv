// Site-frame and type-constant stores, one macro each.
module rbi_const (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,           // scan shift runs the macro clocks

  // SITE FRAMES
  input  logic [rbi_pkg::SITE_LANES-1:0] frame_read,       // one-hot lane, macro read in the next cycle
  input  logic [7:0] frame_address,
  output logic [rbi_pkg::SITE_LANES*63-1:0] frame_offsets,  // each lane's last offset read

  // TYPE CONSTANTS
  input  logic type_read,                                   // macro read in the next cycle
  input  logic [6:0] type_address,
  output logic [63:0] type_data,                            // valid from the second cycle after the macro read

  // ACCESS PORT
  input  logic access_valid,
  input  logic access_write,
  input  logic [3:0] access_macro,
  input  logic [7:0] access_address,
  input  logic [63:0] access_data,
  output logic [127:0] macro_data                           // raw outputs, types in 127:64, frames in 63:0
);

  localparam int LANES = rbi_pkg::SITE_LANES;

  logic access_frames;
  logic access_types;

  assign access_frames = access_valid && (access_macro == 4'(rbi_pkg::MACRO_FRAMES));
  assign access_types = access_valid && (access_macro == 4'(rbi_pkg::MACRO_TYPES));

  // ACCESS WRITE DATA
  // Only the access port writes these macros, so one register serves both.
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (access_write && (access_frames || access_types)) begin
      write_data <= access_data;
    end
  end

  // ADDRESS AND CONTROL REGISTERS
  logic frame_enable;
  logic frame_write;
  logic [7:0] frame_pin_address;
  logic type_enable;
  logic type_write;
  logic [6:0] type_pin_address;
  logic [LANES-1:0] frame_lane;     // macro cycle of a lane's read
  logic [LANES-1:0] frame_capture;  // data cycle of a lane's read
  logic [1:0] type_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_enable <= 1'b0;
      type_enable <= 1'b0;
      frame_lane <= '0;
      frame_capture <= '0;
      type_capture <= '0;
    end else begin
      frame_enable <= (|frame_read) || access_frames;
      type_enable <= type_read || access_types;
      frame_lane <= frame_read;
      frame_capture <= frame_lane;
      type_capture <= {type_capture[0], type_read};
    end
  end

  always_ff @(posedge clk) begin
    frame_write <= access_write && access_frames;
    type_write <= access_write && access_types;
    frame_pin_address <= (|frame_read) ? frame_address : access_address;
    type_pin_address <= type_read ? type_address : access_address[6:0];
  end

  // MACROS
  logic [63:0] frame_macro_data;
  logic [63:0] type_macro_data;

  rbi_sram_256x64 u_frames (
    .clk        (clk),
    .test_enable (test_enable),
    .enable     (frame_enable),
    .write      (frame_write),
    .address    (frame_pin_address),
    .write_data (write_data),
    .read_data  (frame_macro_data)
  );

  rbi_sram_128x64 u_types (
    .clk        (clk),
    .test_enable (test_enable),
    .enable     (type_enable),
    .write      (type_write),
    .address    (type_pin_address),
    .write_data (write_data),
    .read_data  (type_macro_data)
  );

  assign macro_data = {type_macro_data, frame_macro_data};

  // READ DATA REGISTERS
  // Each lane keeps its own offset until the rebuild issue has used it.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (frame_capture[l]) begin
        frame_offsets[63*l +: 63] <= frame_macro_data[62:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (type_capture[1]) begin
      type_data <= type_macro_data;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst) (frame_read & (frame_read - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) !((|frame_read) && access_frames));
  assert property (@(posedge clk) disable iff (rst) !(type_read && access_types));

endmodule
