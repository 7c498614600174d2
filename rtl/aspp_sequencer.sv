// Static per-pixel schedule of the dot-product array, its weight reads and the requantizer's parameters.
module aspp_sequencer
  import aspp_pkg::*;
#(
  parameter int COLUMNS = 8
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        act_ready,
  input  pixel_info_t act_info,
  output logic        act_start,
  output logic [3:0]  act_index,
  output logic        act_release,

  input  logic        row_free,
  output logic        row_start,
  input  logic [3:0]  camera_busy,
  output logic        frame_latch,
  output logic [1:0]  latch_camera,

  output logic        array_valid,
  output logic        array_fetch,
  output logic        array_pair,
  output logic [7:0]  array_address,

  output logic        param_read_low,
  output logic        param_read_high,
  output logic        param_side,
  output logic [7:0]  param_address,
  input  logic        param_grant_low,
  input  logic        param_grant_high,
  output logic        param_capture_low,
  output logic        param_capture_high,
  output logic [2:0]  param_base,

  output logic        step_valid,
  output logic        step_first,
  output logic        step_last,
  output logic        step_projection,
  output logic        branch_read,
  output logic [4:0]  branch_read_index,
  output logic        branch_read_first_group,

  output logic        pv_read,
  output logic [2:0]  pv_word,

  output pixel_info_t projection_info,
  output logic        sequencer_busy
);

  localparam int GROUPS = 64 / COLUMNS;
  localparam int PERIOD = 48 * GROUPS;
  localparam int BRANCH_CYCLES = 16 * GROUPS;
  localparam int TIME_WIDTH = $clog2(PERIOD);
  localparam int FETCH_SHIFT = $clog2(8 / COLUMNS);
  localparam int LAYER_SHIFT = 2 + $clog2(GROUPS);
  localparam int COLUMN_SHIFT = $clog2(COLUMNS);
  localparam int DRAIN_CYCLES = 20;

  logic                  active;
  logic [TIME_WIDTH-1:0] cycle;
  logic                  period_end;
  logic                  start;
  pixel_info_t           current_info;
  logic [4:0]            drain;

  logic                  branch_phase;
  logic [TIME_WIDTH-1:0] projection_cycle;
  logic [TIME_WIDTH-6:0] projection_group;
  logic [1:0]            branch_layer;
  logic [8:0]            fetch_pair;
  logic                  fetch_phase;

  logic                  branch_trigger;
  logic                  projection_trigger;
  logic [7:0]            branch_base;
  logic [7:0]            projection_base;
  logic [7:0]            trigger_base;

  // PERIOD START
  // A pixel enters at the last cycle of the one before, so the array never idles between pixels
  assign period_end = active && cycle == TIME_WIDTH'(PERIOD - 1);
  assign start = (!active || period_end) && act_ready && (act_info.x != 6'd0 || row_free) && (!act_info.frame_start || !camera_busy[act_info.camera]);

  assign act_start = start;
  assign row_start = start && act_info.x == 6'd0;
  assign frame_latch = start && act_info.frame_start;
  assign latch_camera = act_info.camera;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
      cycle <= '0;
    end
    else if (start) begin
      active <= 1'b1;
      cycle <= '0;
    end
    else if (period_end) begin
      active <= 1'b0;
      cycle <= '0;
    end
    else if (active) begin
      cycle <= cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_info <= '0;
    end
    else if (start) begin
      current_info <= act_info;
    end
  end

  // SCHEDULE DECODE
  assign branch_phase = cycle < TIME_WIDTH'(BRANCH_CYCLES);
  assign projection_cycle = cycle - TIME_WIDTH'(BRANCH_CYCLES);
  assign projection_group = projection_cycle[TIME_WIDTH-1:5];
  assign branch_layer = 2'(cycle >> LAYER_SHIFT);
  assign fetch_pair = 9'(cycle >> FETCH_SHIFT);

  if (COLUMNS == 8) begin : g_fetch_every
    assign fetch_phase = 1'b1;
  end
  else begin : g_fetch_some
    assign fetch_phase = cycle[FETCH_SHIFT-1:0] == '0;
  end

  // ARRAY WEIGHT READS
  // Each read brings a pair of words (eight records); banks 0 and 1 hold even pairs
  assign array_valid = active;
  assign array_fetch = active && fetch_phase;
  assign array_pair = fetch_pair[0];
  assign array_address = fetch_pair[8:1];

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_projection <= 1'b0;
      branch_read <= 1'b0;
      branch_read_index <= '0;
      branch_read_first_group <= 1'b0;
      act_index <= '0;
      act_release <= 1'b0;
    end
    else begin
      step_valid <= active;
      step_first <= branch_phase ? cycle[1:0] == 2'd0 : projection_cycle[4:0] == 5'd0;
      step_last <= branch_phase ? cycle[1:0] == 2'd3 : projection_cycle[4:0] == 5'd31;
      step_projection <= !branch_phase;
      branch_read <= active && !branch_phase;
      branch_read_index <= projection_cycle[4:0];
      branch_read_first_group <= projection_group == '0;
      if (active && branch_phase) begin
        act_index <= {branch_layer, cycle[1:0]};
      end
      act_release <= active && cycle == TIME_WIDTH'(BRANCH_CYCLES);
    end
  end

  // PARAMETER READS
  // A group's records must reach the requantizer before its accumulators, seven cycles after its last
  // step, and stay until then. Branch records are read four cycles after that step, in a cycle that leaves
  // banks 0 and 1 free; projection records wait for a bank 2 or 3 cycle that the depthwise unit leaves
  assign branch_trigger = active && cycle[1:0] == 2'd2 && cycle >= TIME_WIDTH'(6) && cycle <= TIME_WIDTH'(BRANCH_CYCLES + 2);
  assign projection_trigger = active && !branch_phase && projection_cycle[4:0] == 5'd4;
  assign branch_base = 8'((cycle[TIME_WIDTH-1:2] - 1'b1) << COLUMN_SHIFT);
  assign projection_base = 8'(projection_group << COLUMN_SHIFT);
  assign trigger_base = branch_trigger ? branch_base : projection_base;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      param_read_low <= 1'b0;
      param_read_high <= 1'b0;
      param_side <= 1'b0;
      param_address <= '0;
      param_base <= '0;
      param_capture_low <= 1'b0;
      param_capture_high <= 1'b0;
    end
    else begin
      if (branch_trigger || projection_trigger) begin
        param_read_low <= trigger_base[2:0] < 3'd4;
        param_read_high <= 4'(trigger_base[2:0]) + 4'(COLUMNS) > 4'd4;
        param_side <= projection_trigger;
        param_address <= (projection_trigger ? 8'd224 : 8'd192) + 8'(trigger_base[7:3]);
        param_base <= trigger_base[2:0];
      end
      else begin
        param_read_low <= param_read_low && !param_grant_low;
        param_read_high <= param_read_high && !param_grant_high;
      end
      param_capture_low <= param_grant_low;
      param_capture_high <= param_grant_high;
    end
  end

  // POOLED VECTOR READS
  // Late in each projection group, so that the word outlives the group's requantization
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pv_read <= 1'b0;
      pv_word <= '0;
    end
    else begin
      pv_read <= active && !branch_phase && projection_cycle[4:0] == 5'd23;
      pv_word <= projection_base[5:3];
    end
  end

  // PIXEL INFO OF THE PROJECTION
  always_ff @(posedge clk) begin
    if (core_reset) begin
      projection_info <= '0;
    end
    else if (active && cycle == TIME_WIDTH'(BRANCH_CYCLES)) begin
      projection_info <= current_info;
    end
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain <= '0;
    end
    else if (active) begin
      drain <= 5'(DRAIN_CYCLES);
    end
    else if (drain != 5'd0) begin
      drain <= drain - 1'b1;
    end
  end

  assign sequencer_busy = active || drain != 5'd0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset && (branch_trigger || projection_trigger)) begin
      assert (!param_read_low && !param_read_high);
    end
    if (!core_reset && !param_side && param_read_low) begin
      assert (param_grant_low);
    end
    if (!core_reset && !param_side && param_read_high) begin
      assert (param_grant_high);
    end
  end

endmodule
