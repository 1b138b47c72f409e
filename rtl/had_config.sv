// Register file and crossing to the core

module had_config
  import had_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        status_rst_n,
  output logic        shadow_valid,
  output logic [10:0] shadow_line_length,
  output logic [3:0]  shadow_rank,
  output logic [7:0]  shadow_threshold,
  output logic [30:0] shadow_floor,
  input  logic [3:0]  status_event
);

  localparam logic [3:0] ADDRESS_ID = 4'd0;
  localparam logic [3:0] ADDRESS_LINE_LENGTH = 4'd1;
  localparam logic [3:0] ADDRESS_RANK = 4'd2;
  localparam logic [3:0] ADDRESS_THRESHOLD = 4'd3;
  localparam logic [3:0] ADDRESS_STATUS = 4'd4;
  localparam logic [3:0] ADDRESS_FLOOR = 4'd5;
  localparam logic [10:0] LINE_LENGTH_MIN = 11'd256;
  localparam logic [10:0] LINE_LENGTH_MAX = 11'd1024;
  localparam logic [3:0] RANK_MAX = 4'd8;
  localparam int SETTLE_CYCLES = 3;
  localparam logic [2:0] STRETCH_START = 3'd7;

  // Registers
  logic [10:0] line_length;
  logic [3:0]  rank;
  logic [7:0]  threshold;
  logic [4:0]  status;
  logic [30:0] floor_value;

  // Register port
  logic        request;
  logic        write_request;
  logic        write_wait;
  logic        shadow_address;
  logic        length_in_range;
  logic        rank_in_range;
  logic        value_in_range;
  logic        shadow_write;
  logic        range_error;
  logic        apply_at_once;
  logic        apply_after;
  logic        apply;
  logic        simple_ack;
  logic        shadow_ack;
  logic [4:0]  status_clear;
  logic [4:0]  status_set;
  logic [31:0] read_value;

  // Crossing, clk_cfg side
  logic        send_req;
  logic        releasing;
  logic [1:0]  release_count;
  logic        dirty;
  logic [22:0] hold;
  logic [30:0] hold_floor;
  logic        ack_sync;
  logic        valid_sync;
  logic        up_sync;
  logic        crossing_idle;
  logic        start;
  logic        ack_rise;
  logic        abort;
  logic [1:0]  settle_count;
  logic        settled;

  // Crossing, clk_core side
  logic        req_sync;
  logic [1:0]  core_settle;
  logic        core_up;
  logic        armed;
  logic        take_ack;
  logic        take;

  // Status events
  logic [2:0]  stretch_count [4];
  logic [3:0]  event_pending;
  logic [3:0]  event_level;
  logic [3:0]  event_sync;
  logic [3:0]  event_seen;
  logic [3:0]  event_rise;

  // Decode the request
  assign request = cfg_req & ~cfg_ack & ~write_wait;
  assign write_request = request & cfg_we;
  assign shadow_address = (cfg_addr == ADDRESS_LINE_LENGTH) | (cfg_addr == ADDRESS_RANK) | (cfg_addr == ADDRESS_THRESHOLD)
                          | (cfg_addr == ADDRESS_FLOOR);
  assign length_in_range = (cfg_wdata[10:0] >= LINE_LENGTH_MIN) & (cfg_wdata[10:0] <= LINE_LENGTH_MAX);
  assign rank_in_range = (cfg_wdata[3:0] != 4'd0) & (cfg_wdata[3:0] <= RANK_MAX);
  assign value_in_range = (cfg_addr == ADDRESS_LINE_LENGTH) ? length_in_range : ((cfg_addr == ADDRESS_RANK) ? rank_in_range : 1'b1);
  assign shadow_write = write_request & shadow_address & value_in_range;
  assign range_error = write_request & shadow_address & ~value_in_range;

  // Apply a shadow write at once while the core is seen in reset with the
  // crossing idle, since the core then fetches the values after the write.
  // Otherwise apply it once the shadow is current, and send it over.
  assign apply_at_once = shadow_write & crossing_idle & ~up_sync;
  assign apply_after = shadow_write & crossing_idle & up_sync & ~dirty & valid_sync;
  assign apply = apply_at_once | apply_after;

  // Acknowledge
  assign simple_ack = request & ~(cfg_we & shadow_address & value_in_range);
  assign shadow_ack = write_wait & (ack_rise | ~up_sync);

  // Select the read data
  always_comb begin
    case (cfg_addr)
      ADDRESS_ID: read_value = DEVICE_ID;
      ADDRESS_LINE_LENGTH: read_value = {21'd0, line_length};
      ADDRESS_RANK: read_value = {28'd0, rank};
      ADDRESS_THRESHOLD: read_value = {24'd0, threshold};
      ADDRESS_STATUS: read_value = {27'd0, status};
      ADDRESS_FLOOR: read_value = {1'b0, floor_value};
      default: read_value = '0;
    endcase
  end

  // Run the register port
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      write_wait <= 1'b0;
    end else begin
      cfg_ack <= simple_ack | apply_at_once | shadow_ack;
      cfg_rdata <= (request & ~cfg_we) ? read_value : '0;
      if (apply_after)
        write_wait <= 1'b1;
      else if (shadow_ack)
        write_wait <= 1'b0;
    end
  end

  // Write the registers
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      line_length <= RESET_LINE_LENGTH;
      rank <= RESET_RANK;
      threshold <= RESET_THRESHOLD;
      floor_value <= '0;
    end else if (apply) begin
      if (cfg_addr == ADDRESS_LINE_LENGTH)
        line_length <= cfg_wdata[10:0];
      if (cfg_addr == ADDRESS_RANK)
        rank <= cfg_wdata[3:0];
      if (cfg_addr == ADDRESS_THRESHOLD)
        threshold <= cfg_wdata[7:0];
      if (cfg_addr == ADDRESS_FLOOR)
        floor_value <= cfg_wdata[30:0];
    end
  end

  // Collect sticky status, where a new event wins over its clear
  assign status_clear = (write_request & (cfg_addr == ADDRESS_STATUS)) ? cfg_wdata[4:0] : '0;
  assign status_set = {range_error, event_rise & {4{settled}}};

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // Bring the core's state over
  had_sync u_ack_sync (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(take_ack),
    .q(ack_sync)
  );

  had_sync u_valid_sync (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(shadow_valid),
    .q(valid_sync)
  );

  had_sync u_up_sync (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(core_up),
    .q(up_sync)
  );

  // Start a transfer when the values changed or the core asks for them
  assign crossing_idle = ~send_req & ~releasing;
  assign start = crossing_idle & up_sync & (dirty | ~valid_sync);
  assign ack_rise = send_req & ack_sync;
  assign abort = send_req & ~ack_sync & ~up_sync;

  // Run the four-phase handshake. After the request drops, and after a cfg
  // reset, wait SETTLE_CYCLES and then for a low acknowledge, so that an
  // acknowledge still in the synchronizers never completes a new transfer.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      send_req <= 1'b0;
      releasing <= 1'b1;
      release_count <= '0;
      dirty <= 1'b1;
    end else begin
      if (start)
        send_req <= 1'b1;
      else if (ack_rise | abort)
        send_req <= 1'b0;
      if (ack_rise | abort)
        releasing <= 1'b1;
      else if ((release_count == 2'(SETTLE_CYCLES)) & ~ack_sync)
        releasing <= 1'b0;
      if (ack_rise | abort)
        release_count <= '0;
      else if (releasing & (release_count != 2'(SETTLE_CYCLES)))
        release_count <= release_count + 2'd1;
      if (apply | abort)
        dirty <= 1'b1;
      else if (start)
        dirty <= 1'b0;
    end
  end

  // The holding register has no reset, so that a cfg reset in mid-transfer
  // cannot change the value the core may be sampling.
  always_ff @(posedge clk_cfg) begin
    if (start) begin
      hold <= {line_length, rank, threshold};
      hold_floor <= floor_value;
    end
  end

  // Let the synchronizers fill before status edges count
  assign settled = settle_count == 2'(SETTLE_CYCLES);

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;
  end

  // Detect event edges
  had_sync #(.WIDTH(4)) u_event_sync (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .d(event_level),
    .q(event_sync)
  );

  assign event_rise = event_sync & ~event_seen;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      event_seen <= '0;
    else
      event_seen <= event_sync;
  end

  // Take the request
  had_sync u_req_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(send_req),
    .q(req_sync)
  );

  // Ignore a request that is already up when the core leaves reset: it was
  // loaded before the reset and may be stale. Acknowledge it without taking
  // it, and take only requests that rise after one was seen low.
  assign core_up = core_settle[1];
  assign take = core_up & req_sync & ~take_ack;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle <= '0;
      armed <= 1'b0;
      take_ack <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      if (core_up & ~req_sync)
        armed <= 1'b1;
      if (take)
        take_ack <= 1'b1;
      else if (!req_sync)
        take_ack <= 1'b0;
    end
  end

  // Load the shadow from the holding register
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_valid <= 1'b0;
      shadow_line_length <= RESET_LINE_LENGTH;
      shadow_rank <= RESET_RANK;
      shadow_threshold <= RESET_THRESHOLD;
      shadow_floor <= '0;
    end else if (take & armed) begin
      shadow_valid <= 1'b1;
      shadow_line_length <= hold[22:12];
      shadow_rank <= hold[11:8];
      shadow_threshold <= hold[7:0];
      shadow_floor <= hold_floor;
    end
  end

  // Stretch each event to four cycles high and four low, so that clk_cfg sees
  // every edge. The register reset, released on clk_core, clears the
  // stretcher, and a core reset leaves it running: an event that has reached
  // it is a STATUS event and completes its pulse. A register reset drops the
  // level, which is no rising edge, while STATUS is cleared.
  always_ff @(posedge clk_core or negedge status_rst_n) begin
    if (!status_rst_n) begin
      event_pending <= '0;
      for (int bit_index = 0; bit_index < 4; bit_index++)
        stretch_count[bit_index] <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if ((stretch_count[bit_index] == 3'd0) & (status_event[bit_index] | event_pending[bit_index])) begin
          stretch_count[bit_index] <= STRETCH_START;
          event_pending[bit_index] <= 1'b0;
        end else begin
          if (stretch_count[bit_index] != 3'd0)
            stretch_count[bit_index] <= stretch_count[bit_index] - 3'd1;
          if (status_event[bit_index])
            event_pending[bit_index] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++)
      event_level[bit_index] = stretch_count[bit_index][2];
  end

  // Check the handshake rules
  hold_stable_while_requested: assert property (
    @(posedge clk_cfg) disable iff (!cfg_rst_n)
    $past(send_req) |-> $stable({hold, hold_floor})
  );

  start_after_low_ack: assert property (
    @(posedge clk_cfg) disable iff (!cfg_rst_n)
    start |-> !ack_sync && !send_req
  );

  request_held_until_ack: assert property (
    @(posedge clk_cfg) disable iff (!cfg_rst_n)
    send_req && !ack_sync && up_sync |=> send_req
  );

  apply_not_with_start: assert property (
    @(posedge clk_cfg) disable iff (!cfg_rst_n)
    !(apply && start)
  );

  ack_held_until_release: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    take_ack && req_sync |=> take_ack
  );

  shadow_changes_on_take: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    !$stable({shadow_line_length, shadow_rank, shadow_threshold, shadow_floor}) |-> $past(take && armed)
  );

  // A STATUS pulse, once started, stays high for four clk_core cycles, core
  // reset or not
  for (genvar pulse_bit = 0; pulse_bit < 4; pulse_bit++) begin : g_pulse_check
    event_pulse_whole: assert property (
      @(posedge clk_core) disable iff (!status_rst_n)
      $fell(event_level[pulse_bit]) |-> $past(event_level[pulse_bit], 2) && $past(event_level[pulse_bit], 3) && $past(event_level[pulse_bit], 4)
    );
  end

  shadow_in_range: assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    shadow_valid |-> shadow_line_length >= LINE_LENGTH_MIN && shadow_line_length <= LINE_LENGTH_MAX
                     && shadow_rank != 4'd0 && shadow_rank <= RANK_MAX
  );

endmodule
