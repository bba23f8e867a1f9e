// Sequencer: frame slots of the macros, body issue, engine admission and step control.
module rbi_seq (
  input  logic clk,
  input  logic rst,

  // STEP CONTROL
  input  logic step_start,
  input  logic rebuild_start,
  input  logic [8:0] body_count,
  output logic busy,
  output logic step_done,

  // SITE INPUT AND REDUCE LANES
  output logic site_accept,
  output logic site_wanted,
  output logic body_start,                                // also the reduce lanes' start
  output logic [7:0] body_index,
  output logic [3:0] body_sites,
  output logic [95:0] body_center,
  input  logic body_dealt,
  input  logic lanes_idle,

  // KICK, ENGINE AND DRIFT
  output logic sum_valid,
  output logic [7:0] launch_body,
  input  logic sum_done,                                  // lane sum result, kick input
  input  logic engine_entry,                              // kick result, engine and drift input
  input  logic drift_done,
  output logic kick_active,
  output logic drift_active,
  output logic [31:0] inverse_mass,
  output logic [31:0] inverse_moment_3,
  output logic [31:0] velocity_spare,                     // word 3 of the velocity entry in the kick
  output logic [127:0] engine_orientation,                // old orientation of the body entering the engine

  // BODY-STATE STORES
  output logic orientation_read,
  output logic momentum_read,                             // momentum and velocity
  output logic [7:0] state_address,
  output logic position_read,
  output logic [7:0] position_address,
  input  logic [127:0] orientation_data,
  input  logic [127:0] position_data,
  output logic orientation_write_slot,                    // orientation and momentum
  output logic position_write_slot,
  output logic velocity_write_slot,
  input  logic [31:0] velocity_read_spare,                // word 3 of the velocity read data
  input  logic [3:0] write_pending,

  // TYPE CONSTANTS AND SITE FRAMES
  output logic type_read,
  output logic [6:0] type_address,
  input  logic [63:0] type_data,
  output logic [rbi_pkg::SITE_LANES-1:0] frame_slot,

  // BODY BUFFER AND OUTPUT
  output logic allocate,
  output logic [127:0] allocate_position,
  output logic [3:0] allocate_sites,
  output logic [7:0] allocate_first,
  output logic [7:0] allocate_body,
  output logic fetched,                                   // a rebuild step's orientation is in its read data register
  input  logic [2:0] buffer_used,
  input  logic buffer_idle,
  input  logic output_idle
);

  localparam int FRAME = rbi_pkg::FRAME_CYCLES;
  localparam int LANES = rbi_pkg::SITE_LANES;
  localparam int ENTRIES = 6;
  localparam int SUM_LATENCY = 2;
  localparam int KICK_LATENCY = 20;
  localparam int DRIFT_LATENCY = 6;
  localparam int ENGINE_LATENCY = 81;
  localparam int SITE_SLOTS = 5;

  // Each phase below is the cycle of a request, and the macro sees it one
  // cycle later. The engine takes a body at phase 0.
  localparam int LAUNCH_PHASE = (2 * FRAME - SUM_LATENCY - KICK_LATENCY) % FRAME;
  localparam int DECIDE_PHASE = (LAUNCH_PHASE + FRAME - 1) % FRAME;
  localparam int PREFETCH_PHASE = LAUNCH_PHASE;
  localparam int TYPE_PHASE = (PREFETCH_PHASE + 3) % FRAME;
  localparam int COUNT_PHASE = (PREFETCH_PHASE + 6) % FRAME;
  localparam int MASS_PHASE = (DECIDE_PHASE + FRAME - 4) % FRAME;
  localparam int MASS_HOLD_PHASE = (DECIDE_PHASE + FRAME - 1) % FRAME;
  localparam int ENTRY_HOLD_PHASE = FRAME - 1;
  localparam int MOMENT_3_PHASE = FRAME - 4;
  localparam int MOMENT_PHASE = FRAME - 3;
  localparam int HOLD_PHASE = FRAME - 1;
  localparam int VELOCITY_WRITE_PHASE = 0;
  localparam int POSITION_WRITE_PHASE = DRIFT_LATENCY % FRAME;
  localparam int ORIENTATION_WRITE_PHASE = ENGINE_LATENCY % FRAME;

  // FRAME PHASE
  logic [4:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (phase == 5'(FRAME - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // STEP
  logic rebuild_mode;
  logic normal;
  logic [8:0] total;
  logic [8:0] prefetch_count;
  logic [8:0] start_count;
  logic [8:0] launch_count;
  logic prefetching;
  logic next_valid;
  logic reduce_valid;
  logic launching;
  logic [1:0] kicks;  // launched bodies not yet in the engine
  logic [1:0] fetch_delay;
  logic step_end;

  assign normal = busy && !rebuild_mode;

  assign step_end = busy && (launch_count == total) && !prefetching && !next_valid && !reduce_valid
                  && !launching && (kicks == '0) && (fetch_delay == '0) && (buffer_used == '0)
                  && buffer_idle && output_idle && (write_pending == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step_done <= 1'b0;
    end else begin
      step_done <= step_end;
      if (step_start || rebuild_start) begin
        busy <= 1'b1;
      end else if (step_end) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start || rebuild_start) begin
      rebuild_mode <= rebuild_start;
      total <= body_count;
    end
  end

  // PREFETCH
  // Position word, then type word 0, of the body after the one in the lanes.
  logic [7:0] next_body;
  logic [3:0] next_sites;
  logic [7:0] next_first;
  logic next_taken;
  logic prefetch_issue;
  logic lane_start;
  logic rebuild_launch;

  assign prefetch_issue = busy && (phase == 5'(PREFETCH_PHASE)) && (prefetch_count != total) && !prefetching
                        && (!next_valid || next_taken);
  assign position_read = prefetch_issue;
  assign position_address = prefetch_count[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
      prefetching <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (step_start || rebuild_start) begin
        prefetch_count <= '0;
      end else if (prefetch_issue) begin
        prefetch_count <= prefetch_count + 9'd1;
      end
      if (prefetch_issue) begin
        prefetching <= 1'b1;
      end else if (prefetching && (phase == 5'(COUNT_PHASE))) begin
        prefetching <= 1'b0;
      end
      if (prefetching && (phase == 5'(COUNT_PHASE))) begin
        next_valid <= 1'b1;
      end else if (next_taken) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_issue) begin
      next_body <= prefetch_count[7:0];
    end
    if (prefetching && (phase == 5'(COUNT_PHASE))) begin
      next_sites <= type_data[35:32];
      next_first <= type_data[47:40];
    end
  end

  // REDUCE
  // The lanes start a body at the launch phase, as the one before goes to
  // the lane sum, the first body of a step too: one prefetch a frame cannot
  // have the second body ready by the start that a larger body needs, so a
  // first body started earlier in the frame would cost the second a frame.
  // Its position word waits here for the body buffer.
  logic [127:0] reduce_position;
  logic [7:0] reduce_body;
  logic [3:0] reduce_sites;
  logic [7:0] reduce_first;
  logic [4:0] reduce_type;
  logic [4:0] prefetch_type;

  assign reduce_type = reduce_position[100:96];
  assign prefetch_type = position_data[100:96];

  assign lane_start = normal && (phase == 5'(LAUNCH_PHASE)) && next_valid && (!reduce_valid || launching) && lanes_idle;
  assign next_taken = lane_start || rebuild_launch;
  assign body_start = lane_start;
  assign body_index = next_body;
  assign body_sites = next_sites;
  assign body_center = position_data[95:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_valid <= 1'b0;
      start_count <= '0;
    end else begin
      if (lane_start) begin
        reduce_valid <= 1'b1;
      end else if (launching) begin
        reduce_valid <= 1'b0;
      end
      if (step_start || rebuild_start) begin
        start_count <= '0;
      end else if (lane_start) begin
        start_count <= start_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_start) begin
      reduce_position <= position_data;
      reduce_body <= next_body;
      reduce_sites <= next_sites;
      reduce_first <= next_first;
    end
  end

  // Ready is registered in the site input, so it must fall with the step's
  // last cycle to stay low once BUSY is low.
  assign site_accept = normal && !step_end;
  assign site_wanted = normal && !((start_count == total) && body_dealt);

  // LAUNCH
  // A body is admitted once a frame, when its sums are final and the body
  // buffer has an entry for it. Bodies in the kick and the engine hold
  // their entries already, so the engine never has to wait.
  logic launch_normal;
  logic launch_fetch;
  logic [4:0] entry_type;
  logic mass_read;
  logic mass_ready;

  assign launch_normal = normal && (phase == 5'(DECIDE_PHASE)) && reduce_valid && body_dealt && lanes_idle
                       && mass_ready && (buffer_used < 3'(ENTRIES));
  assign launch_fetch = busy && rebuild_mode && (phase == 5'(DECIDE_PHASE)) && next_valid
                      && (buffer_used < 3'(ENTRIES));
  assign rebuild_launch = launching && rebuild_mode;
  assign orientation_read = launch_normal || launch_fetch;
  assign momentum_read = launch_normal;
  assign state_address = rebuild_mode ? next_body : reduce_body;

  always_ff @(posedge clk) begin
    if (rst) begin
      launching <= 1'b0;
      launch_count <= '0;
      kicks <= '0;
      fetch_delay <= '0;
    end else begin
      launching <= launch_normal || launch_fetch;
      if (step_start || rebuild_start) begin
        launch_count <= '0;
      end else if (launching) begin
        launch_count <= launch_count + 9'd1;
      end
      kicks <= kicks + 2'(launching && !rebuild_mode) - 2'(engine_entry);
      fetch_delay <= {fetch_delay[0], rebuild_launch};
    end
  end

  always_ff @(posedge clk) begin
    if (launch_normal || launch_fetch) begin
      launch_body <= state_address;
    end
    if (launch_normal) begin
      entry_type <= reduce_type;
    end
  end

  assign sum_valid = launching && !rebuild_mode;
  assign allocate = launching;
  assign allocate_position = rebuild_mode ? position_data : reduce_position;
  assign allocate_sites = rebuild_mode ? next_sites : reduce_sites;
  assign allocate_first = rebuild_mode ? next_first : reduce_first;
  assign allocate_body = rebuild_mode ? next_body : reduce_body;
  assign fetched = fetch_delay[1];
  assign kick_active = kicks != '0;

  // KICK AND ENGINE OPERANDS
  // The kick of the next body can start in the cycle in which this body
  // enters the engine, so the old orientation, the inverse mass and the
  // velocity's spare word are held apart from the read data registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      mass_read <= 1'b0;
      mass_ready <= 1'b0;
    end else begin
      if (phase == 5'(MASS_PHASE)) begin
        mass_read <= reduce_valid;
      end
      if (lane_start) begin
        mass_ready <= 1'b0;
      end else if (mass_read && (phase == 5'(MASS_HOLD_PHASE))) begin
        mass_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mass_read && (phase == 5'(MASS_HOLD_PHASE))) begin
      inverse_mass <= type_data[31:0];
    end
    if (sum_done) begin
      velocity_spare <= velocity_read_spare;
    end
    if (kick_active && (phase == 5'(ENTRY_HOLD_PHASE))) begin
      engine_orientation <= orientation_data;
    end
  end

  // TYPE-CONSTANT SLOTS
  always_comb begin
    type_read = 1'b0;
    type_address = {reduce_type, 2'd0};
    if (reduce_valid && (phase == 5'(MASS_PHASE))) begin
      type_read = 1'b1;
    end else if (prefetching && (phase == 5'(TYPE_PHASE))) begin
      type_read = 1'b1;
      type_address = {prefetch_type, 2'd0};
    end else if (kick_active && (phase == 5'(MOMENT_3_PHASE))) begin
      type_read = 1'b1;
      type_address = {entry_type, 2'd2};
    end else if (kick_active && (phase == 5'(MOMENT_PHASE))) begin
      type_read = 1'b1;
      type_address = {entry_type, 2'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (kick_active && (phase == 5'(HOLD_PHASE))) begin
      inverse_moment_3 <= type_data[31:0];
    end
  end

  // WRITE AND SITE-FRAME SLOTS
  assign velocity_write_slot = phase == 5'(VELOCITY_WRITE_PHASE);
  assign position_write_slot = phase == 5'(POSITION_WRITE_PHASE);
  assign orientation_write_slot = phase == 5'(ORIENTATION_WRITE_PHASE);

  always_comb begin
    frame_slot = '0;
    for (int s = 0; s < FRAME; s++) begin
      if (phase == 5'(s)) begin
        frame_slot = LANES'(1 << (s % SITE_SLOTS));
      end
    end
  end

  // DRIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      drift_active <= 1'b0;
    end else if (engine_entry) begin
      drift_active <= 1'b1;
    end else if (drift_done) begin
      drift_active <= 1'b0;
    end
  end

  // ASSERTIONS
  // Engine entries come only at phase 0 and at least a frame apart.
  assert property (@(posedge clk) disable iff (rst) !engine_entry || (phase == '0));
  for (genvar k = 1; k < FRAME; k++) begin : g_entry_spacing
    assert property (@(posedge clk) disable iff (rst) !(engine_entry && $past(engine_entry, k)));
  end
  assert property (@(posedge clk) disable iff (rst) !engine_entry || kick_active);
  assert property (@(posedge clk) disable iff (rst) !(step_start || rebuild_start) || !busy);

  // The slot table needs distinct phases on every macro, and the kick must
  // take its operands before the next body's reads replace them.
  assert property (@(posedge clk) DECIDE_PHASE != VELOCITY_WRITE_PHASE && DECIDE_PHASE != ORIENTATION_WRITE_PHASE);
  assert property (@(posedge clk) PREFETCH_PHASE != POSITION_WRITE_PHASE);
  assert property (@(posedge clk) MASS_PHASE != TYPE_PHASE && MASS_PHASE != MOMENT_3_PHASE && MASS_PHASE != MOMENT_PHASE);
  assert property (@(posedge clk) TYPE_PHASE != MOMENT_3_PHASE && TYPE_PHASE != MOMENT_PHASE);
  assert property (@(posedge clk) SUM_LATENCY >= 2 && SUM_LATENCY + KICK_LATENCY <= FRAME + 2);

endmodule
