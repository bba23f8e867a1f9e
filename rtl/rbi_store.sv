// Body-state store of 256 words by 128 bits on a pair of 256x64 macros.
module rbi_store #(
  parameter int MACRO_LOW = 0  // access-port number of the low bank, the high bank's is the next
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,           // scan shift runs the macro clocks

  // PIPELINE
  input  logic read_request,          // macro read in the next cycle
  input  logic [7:0] read_address,
  output logic [127:0] read_data,     // valid from the second cycle after the macro read
  input  logic write_slot,            // the pair's write slot: a waiting result goes to the macros next cycle
  input  logic result_valid,
  input  logic [7:0] result_address,
  input  logic [127:0] result_data,
  output logic write_pending,

  // ACCESS PORT
  input  logic access_valid,
  input  logic access_write,
  input  logic [3:0] access_macro,
  input  logic [7:0] access_address,
  input  logic [63:0] access_data,
  output logic [127:0] macro_data     // raw macro outputs, high bank in 127:64
);

  logic access_low;
  logic access_high;
  logic write_now;

  assign access_low = access_valid && (access_macro == 4'(MACRO_LOW));
  assign access_high = access_valid && (access_macro == 4'(MACRO_LOW + 1));
  assign write_now = write_slot && (write_pending || result_valid);

  // WRITE-BACK REGISTER
  logic [127:0] write_data;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end else if (result_valid) begin
      write_pending <= 1'b1;
    end
  end

  // An access write puts its half in both banks, and only the addressed one is enabled.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      write_data <= result_data;
      write_address <= result_address;
    end else if (access_write && (access_low || access_high)) begin
      write_data <= {access_data, access_data};
    end
  end

  // ADDRESS AND CONTROL REGISTER
  logic enable_low;
  logic enable_high;
  logic write;
  logic [7:0] address;
  logic [1:0] capture;  // pipeline read: macro cycle, then data cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_low <= 1'b0;
      enable_high <= 1'b0;
      capture <= '0;
    end else begin
      enable_low <= read_request || write_now || access_low;
      enable_high <= read_request || write_now || access_high;
      capture <= {capture[0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    write <= write_now || (access_write && (access_low || access_high));
    if (read_request) begin
      address <= read_address;
    end else if (write_now) begin
      address <= result_valid ? result_address : write_address;
    end else begin
      address <= access_address;
    end
  end

  // MACROS
  logic [63:0] low_data;
  logic [63:0] high_data;

  rbi_sram_256x64 u_bank_lo (
    .clk        (clk),
    .test_enable (test_enable),
    .enable     (enable_low),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (low_data)
  );

  rbi_sram_256x64 u_bank_hi (
    .clk        (clk),
    .test_enable (test_enable),
    .enable     (enable_high),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (high_data)
  );

  assign macro_data = {high_data, low_data};

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (capture[1]) begin
      read_data <= macro_data;
    end
  end

  // ASSERTIONS
  // One access a macro a cycle, and a result never overtakes a waiting one.
  assert property (@(posedge clk) disable iff (rst) !(read_request && write_now) && !((read_request || write_now) && (access_low || access_high)));
  assert property (@(posedge clk) disable iff (rst) !(access_low && access_high));
  assert property (@(posedge clk) disable iff (rst) !result_valid || !write_pending);

endmodule
