// Rigid-body quaternion integrator of one accelerator tile.
module rbi (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic site_valid,
  input  logic [199:0] site_data,
  output logic site_ready,
  output logic pos_valid,
  output logic [111:0] pos_data,
  input  logic pos_ready,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int LANES = rbi_pkg::SITE_LANES;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic apb_rst;

  rbi_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rbi_reset_sync u_apb_reset (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .rst   (apb_rst)
  );

  // APB AND REGISTERS
  logic req_valid;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic rsp_valid;
  logic [31:0] rsp_rdata;
  logic rsp_err;
  logic step_start;
  logic rebuild_start;
  logic [8:0] body_count;
  logic busy;
  logic step_done;
  logic site_err;
  logic [7:0] site_err_body;
  logic angle_err;
  logic [7:0] angle_err_body;
  logic acc_valid;
  logic acc_write;
  logic [3:0] acc_macro;
  logic [7:0] acc_addr;
  logic [63:0] acc_wdata;
  logic [639:0] acc_rdata;

  rbi_apb u_apb (
    .apb_clk    (apb_clk),
    .apb_rst    (apb_rst),
    .clk        (clk),
    .core_rst   (rst),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_err    (rsp_err)
  );

  rbi_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .rsp_err        (rsp_err),
    .step_start     (step_start),
    .rebuild_start  (rebuild_start),
    .body_count     (body_count),
    .busy           (busy),
    .step_done      (step_done),
    .site_err       (site_err),
    .site_err_body  (site_err_body),
    .angle_err      (angle_err),
    .angle_err_body (angle_err_body),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_macro      (acc_macro),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata)
  );

  // SEQUENCER
  logic site_accept;
  logic site_wanted;
  logic body_start;
  logic [7:0] body_index;
  logic [3:0] body_sites;
  logic [95:0] body_center;
  logic body_dealt;
  logic [LANES-1:0] lane_idle;
  logic sum_valid;
  logic kick_valid;
  logic [7:0] launch_body;
  logic engine_entry;
  logic drift_done;
  logic kick_active;
  logic drift_active;
  logic [31:0] inverse_mass;
  logic [31:0] inverse_moment_3;
  logic [31:0] velocity_spare;
  logic orientation_read;
  logic momentum_read;
  logic [7:0] state_address;
  logic position_read;
  logic [7:0] position_address;
  logic orientation_write_slot;
  logic position_write_slot;
  logic velocity_write_slot;
  logic [3:0] write_pending;
  logic type_read;
  logic [6:0] type_address;
  logic [63:0] type_data;
  logic [LANES-1:0] frame_slot;
  logic allocate;
  logic [127:0] allocate_position;
  logic [3:0] allocate_sites;
  logic [7:0] allocate_first;
  logic [7:0] allocate_body;
  logic fetched;
  logic [127:0] engine_orientation;
  logic [2:0] buffer_used;
  logic buffer_idle;
  logic output_idle;
  logic [127:0] orientation_data;
  logic [127:0] momentum_data;
  logic [127:0] position_data;
  logic [127:0] velocity_data;

  rbi_seq u_seq (
    .clk                    (clk),
    .rst                    (rst),
    .step_start             (step_start),
    .rebuild_start          (rebuild_start),
    .body_count             (body_count),
    .busy                   (busy),
    .step_done              (step_done),
    .site_accept            (site_accept),
    .site_wanted            (site_wanted),
    .body_start             (body_start),
    .body_index             (body_index),
    .body_sites             (body_sites),
    .body_center            (body_center),
    .body_dealt             (body_dealt),
    .lanes_idle             (&lane_idle),
    .sum_valid              (sum_valid),
    .launch_body            (launch_body),
    .sum_done               (kick_valid),
    .engine_entry           (engine_entry),
    .drift_done             (drift_done),
    .kick_active            (kick_active),
    .drift_active           (drift_active),
    .inverse_mass           (inverse_mass),
    .inverse_moment_3       (inverse_moment_3),
    .velocity_spare         (velocity_spare),
    .engine_orientation     (engine_orientation),
    .orientation_read       (orientation_read),
    .momentum_read          (momentum_read),
    .state_address          (state_address),
    .position_read          (position_read),
    .position_address       (position_address),
    .orientation_data       (orientation_data),
    .position_data          (position_data),
    .velocity_read_spare    (velocity_data[127:96]),
    .orientation_write_slot (orientation_write_slot),
    .position_write_slot    (position_write_slot),
    .velocity_write_slot    (velocity_write_slot),
    .write_pending          (write_pending),
    .type_read              (type_read),
    .type_address           (type_address),
    .type_data              (type_data),
    .frame_slot             (frame_slot),
    .allocate               (allocate),
    .allocate_position      (allocate_position),
    .allocate_sites         (allocate_sites),
    .allocate_first         (allocate_first),
    .allocate_body          (allocate_body),
    .fetched                (fetched),
    .buffer_used            (buffer_used),
    .buffer_idle            (buffer_idle),
    .output_idle            (output_idle)
  );

  // SITE INPUT
  logic [LANES-1:0] lane_valid;
  logic [191:0] lane_record;
  logic [LANES-1:0] lane_ready;

  rbi_site_in u_site_in (
    .clk           (clk),
    .rst           (rst),
    .site_valid    (site_valid),
    .site_data     (site_data),
    .site_ready    (site_ready),
    .accept        (site_accept),
    .wanted        (site_wanted),
    .body_start    (body_start),
    .body_index    (body_index),
    .body_sites    (body_sites),
    .body_dealt    (body_dealt),
    .lane_valid    (lane_valid),
    .lane_record   (lane_record),
    .lane_ready    (lane_ready),
    .site_err      (site_err),
    .site_err_body (site_err_body)
  );

  // REDUCE LANES
  logic [LANES*3*rbi_pkg::TORQUE_W-1:0] lane_torque;
  logic [LANES*120-1:0] lane_force;

  for (genvar l = 0; l < LANES; l++) begin : g_reduce
    logic gated_clk;

    rbi_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || body_start || lane_valid[l] || !lane_idle[l]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    rbi_lane_reduce u_lane (
      .clk         (gated_clk),
      .rst         (rst),
      .start       (body_start),
      .in_center   (body_center),
      .site_valid  (lane_valid[l]),
      .site_record (lane_record),
      .site_ready  (lane_ready[l]),
      .torque      (lane_torque[3*rbi_pkg::TORQUE_W*l +: 3*rbi_pkg::TORQUE_W]),
      .force_sum   (lane_force[120*l +: 120]),
      .idle        (lane_idle[l])
    );
  end

  logic [3*rbi_pkg::TORQUE_W-1:0] torque;
  logic [119:0] force_total;

  rbi_reduce_sum u_reduce_sum (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (sum_valid),
    .in_torque  (lane_torque),
    .in_force   (lane_force),
    .out_valid  (kick_valid),
    .out_torque (torque),
    .out_force  (force_total)
  );

  // KICK
  logic kick_clk;
  logic [7:0] kick_body;
  logic [127:0] kick_p;
  logic [95:0] kick_v;

  rbi_clock_gate u_kick_gate (
    .clk         (clk),
    .enable      (rst || kick_valid || kick_active),
    .test_enable (scan_en),
    .gated_clk   (kick_clk)
  );

  rbi_kick u_kick (
    .clk             (kick_clk),
    .rst             (rst),
    .in_valid        (kick_valid),
    .in_body         (launch_body),
    .in_torque       (torque),
    .in_force        (force_total),
    .in_q            (orientation_data),
    .in_p            (momentum_data),
    .in_v            (velocity_data[95:0]),
    .in_inverse_mass (inverse_mass),
    .out_valid       (engine_entry),
    .out_body        (kick_body),
    .out_p           (kick_p),
    .out_v           (kick_v)
  );

  // ROTATION ENGINE
  logic engine_clk;
  logic engine_active;
  logic engine_done;
  logic [7:0] engine_body;
  logic [127:0] engine_q;
  logic [127:0] engine_p;
  logic engine_angle_err;

  rbi_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (rst || engine_entry || engine_active),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  rbi_rotate u_rotate (
    .clk                (engine_clk),
    .rst                (rst),
    .in_valid           (engine_entry),
    .in_body            (kick_body),
    .in_q               (engine_orientation),
    .in_p               (kick_p),
    .in_inverse_inertia ({inverse_moment_3, type_data}),
    .out_valid          (engine_done),
    .out_body           (engine_body),
    .out_q              (engine_q),
    .out_p              (engine_p),
    .out_angle_err      (engine_angle_err),
    .active             (engine_active)
  );

  assign angle_err = engine_done && engine_angle_err;
  assign angle_err_body = engine_body;

  // DRIFT
  logic drift_clk;
  logic [127:0] drift_position;
  logic [7:0] drift_body;
  logic [95:0] drift_x;

  rbi_clock_gate u_drift_gate (
    .clk         (clk),
    .enable      (rst || engine_entry || drift_active),
    .test_enable (scan_en),
    .gated_clk   (drift_clk)
  );

  rbi_drift u_drift (
    .clk       (drift_clk),
    .rst       (rst),
    .in_valid  (engine_entry),
    .in_x      (drift_position[95:0]),
    .in_v      (kick_v),
    .out_valid (drift_done),
    .out_x     (drift_x)
  );

  // BODY-STATE STORES
  rbi_store #(
    .MACRO_LOW (rbi_pkg::MACRO_ORI_LO)
  ) u_store_ori (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .read_request   (orientation_read),
    .read_address   (state_address),
    .read_data      (orientation_data),
    .write_slot     (orientation_write_slot),
    .result_valid   (engine_done),
    .result_address (engine_body),
    .result_data    (engine_q),
    .write_pending  (write_pending[0]),
    .access_valid   (acc_valid),
    .access_write   (acc_write),
    .access_macro   (acc_macro),
    .access_address (acc_addr),
    .access_data    (acc_wdata),
    .macro_data     (acc_rdata[127:0])
  );

  rbi_store #(
    .MACRO_LOW (rbi_pkg::MACRO_MOM_LO)
  ) u_store_mom (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .read_request   (momentum_read),
    .read_address   (state_address),
    .read_data      (momentum_data),
    .write_slot     (orientation_write_slot),
    .result_valid   (engine_done),
    .result_address (engine_body),
    .result_data    (engine_p),
    .write_pending  (write_pending[1]),
    .access_valid   (acc_valid),
    .access_write   (acc_write),
    .access_macro   (acc_macro),
    .access_address (acc_addr),
    .access_data    (acc_wdata),
    .macro_data     (acc_rdata[255:128])
  );

  rbi_store #(
    .MACRO_LOW (rbi_pkg::MACRO_POS_LO)
  ) u_store_pos (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .read_request   (position_read),
    .read_address   (position_address),
    .read_data      (position_data),
    .write_slot     (position_write_slot),
    .result_valid   (drift_done),
    .result_address (drift_body),
    .result_data    ({drift_position[127:96], drift_x}),
    .write_pending  (write_pending[2]),
    .access_valid   (acc_valid),
    .access_write   (acc_write),
    .access_macro   (acc_macro),
    .access_address (acc_addr),
    .access_data    (acc_wdata),
    .macro_data     (acc_rdata[383:256])
  );

  rbi_store #(
    .MACRO_LOW (rbi_pkg::MACRO_VEL_LO)
  ) u_store_vel (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .read_request   (momentum_read),
    .read_address   (state_address),
    .read_data      (velocity_data),
    .write_slot     (velocity_write_slot),
    .result_valid   (engine_entry),
    .result_address (kick_body),
    .result_data    ({velocity_spare, kick_v}),
    .write_pending  (write_pending[3]),
    .access_valid   (acc_valid),
    .access_write   (acc_write),
    .access_macro   (acc_macro),
    .access_address (acc_addr),
    .access_data    (acc_wdata),
    .macro_data     (acc_rdata[511:384])
  );

  // SITE FRAMES AND TYPE CONSTANTS
  logic [LANES-1:0] offset_read;
  logic [7:0] offset_address;
  logic [LANES*63-1:0] offsets;

  rbi_const u_const (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .frame_read     (offset_read),
    .frame_address  (offset_address),
    .frame_offsets  (offsets),
    .type_read      (type_read),
    .type_address   (type_address),
    .type_data      (type_data),
    .access_valid   (acc_valid),
    .access_write   (acc_write),
    .access_macro   (acc_macro),
    .access_address (acc_addr),
    .access_data    (acc_wdata),
    .macro_data     (acc_rdata[639:512])
  );

  // BODY BUFFER
  logic advance;
  logic frame_valid;
  logic [127:0] frame_orientation;
  logic frame_done;
  logic [287:0] frame_matrix;
  logic [LANES-1:0] rebuild_valid;
  logic [7:0] rebuild_body;
  logic [7:0] rebuild_site;
  logic [287:0] rebuild_matrix;
  logic [95:0] rebuild_center;
  logic [LANES-1:0] rebuild_done;
  logic [LANES-1:0] rebuild_busy;

  rbi_body_buffer u_buffer (
    .clk               (clk),
    .rst               (rst),
    .allocate          (allocate),
    .allocate_position (allocate_position),
    .allocate_sites    (allocate_sites),
    .allocate_first    (allocate_first),
    .allocate_body     (allocate_body),
    .used              (buffer_used),
    .drift_position    (drift_position),
    .drift_body        (drift_body),
    .drift_done        (drift_done),
    .drift_result      (drift_x),
    .orientation_valid (engine_done || fetched),
    .orientation       (fetched ? orientation_data : engine_q),
    .fetched           (fetched),
    .advance           (advance),
    .frame_valid       (frame_valid),
    .frame_orientation (frame_orientation),
    .frame_done        (frame_done),
    .frame_matrix      (frame_matrix),
    .read_slot         (frame_slot),
    .offset_read       (offset_read),
    .offset_address    (offset_address),
    .rebuild_valid     (rebuild_valid),
    .rebuild_body      (rebuild_body),
    .rebuild_site      (rebuild_site),
    .rebuild_matrix    (rebuild_matrix),
    .rebuild_center    (rebuild_center),
    .rebuild_done      (rebuild_done),
    .rebuild_busy      (rebuild_busy),
    .idle              (buffer_idle)
  );

  // FRAME
  rbi_frame u_frame (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .in_valid   (frame_valid),
    .in_q       (frame_orientation),
    .out_valid  (frame_done),
    .out_matrix (frame_matrix)
  );

  // REBUILD LANES
  logic [LANES*112-1:0] rebuild_record;

  for (genvar l = 0; l < LANES; l++) begin : g_rebuild
    logic gated_clk;

    rbi_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (advance && (rebuild_valid[l] || rebuild_busy[l]))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    rbi_lane_rebuild u_lane (
      .clk        (gated_clk),
      .rst        (rst),
      .advance    (advance),
      .in_valid   (rebuild_valid[l]),
      .in_body    (rebuild_body),
      .in_site    (rebuild_site),
      .in_offset  (offsets[63*l +: 63]),
      .in_matrix  (rebuild_matrix),
      .in_center  (rebuild_center),
      .out_valid  (rebuild_done[l]),
      .out_record (rebuild_record[112*l +: 112])
    );
  end

  // OUTPUT
  // At most one lane finishes a site in a cycle.
  logic push;
  logic [111:0] push_record;

  always_comb begin
    push = 1'b0;
    push_record = '0;
    for (int l = 0; l < LANES; l++) begin
      if (rebuild_done[l]) begin
        push = 1'b1;
        push_record = rebuild_record[112*l +: 112];
      end
    end
  end

  rbi_pos_out u_pos_out (
    .clk         (clk),
    .rst         (rst),
    .issue       (|rebuild_valid),
    .push        (push && advance),
    .push_record (push_record),
    .advance     (advance),
    .pos_valid   (pos_valid),
    .pos_data    (pos_data),
    .pos_ready   (pos_ready),
    .empty       (output_idle)
  );

endmodule
