// Site record input: port register, skid entry and FIFO, body-order check and dealing to the reduce lanes.
module rbi_site_in (
  input  logic clk,
  input  logic rst,
  input  logic site_valid,
  input  logic [199:0] site_data,
  output logic site_ready,

  // SEQUENCER
  input  logic accept,             // a normal step runs
  input  logic wanted,             // the step still needs records, so none is dropped
  input  logic body_start,         // the reduce lanes start this body, and may take its first site now
  input  logic [7:0] body_index,
  input  logic [3:0] body_sites,
  output logic body_dealt,         // every record of the last body started has gone to a lane

  // REDUCE LANES
  output logic [rbi_pkg::SITE_LANES-1:0] lane_valid,
  output logic [191:0] lane_record,
  input  logic [rbi_pkg::SITE_LANES-1:0] lane_ready,

  // ERROR EVENT
  output logic site_err,
  output logic [7:0] site_err_body
);

  localparam int LANES = rbi_pkg::SITE_LANES;
  localparam int DEPTH = 8;

  // PORT REGISTER
  logic [199:0] input_record;
  logic input_valid;

  always_ff @(posedge clk) begin
    input_record <= site_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= site_valid && site_ready;
    end
  end

  // FIFO AND SKID ENTRY
  // The skid entry holds a record that finds the FIFO full. It is always
  // newer than the FIFO's records, so it moves in as soon as one leaves.
  logic [199:0] entries [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [199:0] skid_record;
  logic skid_valid;
  logic [199:0] head;
  logic head_valid;
  logic pop;
  logic fifo_room;
  logic fifo_write;
  logic [3:0] fifo_count_next;
  logic skid_valid_next;

  // HEAD SELECT
  // One copy of the read pointer for each 8-bit slice of the head, so that no
  // register drives more than 32 mux selects. A single pointer drove all
  // 1,600 selects, and its wire and buffer delay ran on into the reduce
  // lanes' lever arithmetic (the worst setup paths of the routed block). Each
  // copy counts for itself, so synthesis cannot merge them.
  localparam int SLICE = 8;
  localparam int SLICES = 200 / SLICE;
  logic [2:0] slice_pointer [SLICES];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rst) begin
        slice_pointer[slice] <= '0;
      end else begin
        slice_pointer[slice] <= slice_pointer[slice] + 3'(pop);
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      head[slice * SLICE +: SLICE] = entries[slice_pointer[slice]][slice * SLICE +: SLICE];
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign fifo_room = (write_pointer - read_pointer) != 4'(DEPTH) || pop;
  assign fifo_write = fifo_room && (skid_valid || input_valid);
  assign fifo_count_next = write_pointer - read_pointer + 4'(fifo_write) - 4'(pop);
  assign skid_valid_next = skid_valid ? (!fifo_room || input_valid) : (input_valid && !fifo_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(fifo_write);
      read_pointer <= read_pointer + 4'(pop);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      entries[write_pointer[2:0]] <= skid_valid ? skid_record : input_record;
    end
    if (input_valid && (skid_valid ? fifo_room : !fifo_room)) begin
      skid_record <= input_record;
    end
  end

  // READY
  // Ready is registered, so it must leave room for the record that may
  // arrive in the cycle it falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      site_ready <= 1'b0;
    end else begin
      site_ready <= accept && (5'(fifo_count_next) + 5'(skid_valid_next) + 5'(site_ready) <= 5'(DEPTH));
    end
  end

  // DEALING
  logic [3:0] remaining;
  logic [7:0] expected;
  logic [LANES-1:0] lane;  // one-hot
  logic [3:0] remaining_now;
  logic [7:0] expected_now;
  logic [LANES-1:0] lane_now;
  logic deal;
  logic drop;

  assign remaining_now = body_start ? body_sites : remaining;
  assign expected_now = body_start ? body_index : expected;
  assign lane_now = body_start ? LANES'(1) : lane;
  assign lane_valid = (head_valid && wanted && (remaining_now != '0)) ? lane_now : '0;
  assign lane_record = head[191:0];
  assign deal = |(lane_valid & lane_ready);
  assign drop = head_valid && !wanted;
  assign pop = deal || drop;
  assign body_dealt = remaining == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else begin
      remaining <= remaining_now - 4'(deal);
    end
  end

  always_ff @(posedge clk) begin
    expected <= expected_now;
    if (deal) begin
      lane <= LANES'(lane_now << 1) | LANES'(lane_now >> (LANES - 1));
    end else begin
      lane <= lane_now;
    end
  end

  // ERRORS
  // A record for another body still counts as the expected body's next site.
  always_ff @(posedge clk) begin
    if (rst) begin
      site_err <= 1'b0;
    end else begin
      site_err <= (deal && (head[199:192] != expected_now)) || drop;
    end
  end

  always_ff @(posedge clk) begin
    site_err_body <= drop ? head[199:192] : expected_now;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst) !(skid_valid && !fifo_room && input_valid));
  assert property (@(posedge clk) disable iff (rst) !body_start || body_dealt);
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_check
    assert property (@(posedge clk) disable iff (rst) slice_pointer[slice] == read_pointer[2:0]);
  end

endmodule
