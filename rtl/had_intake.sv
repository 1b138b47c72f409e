// Pixel stream intake

module had_intake
  import had_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  output logic        s_pix_tready,
  input  logic        shadow_valid,
  input  logic [10:0] shadow_line_length,
  input  logic [3:0]  shadow_rank,
  input  logic [7:0]  shadow_threshold,
  input  logic [30:0] shadow_floor,
  input  logic        core_ready,
  input  logic        score_room,
  output logic        beat_valid,
  output logic [5:0]  beat_index,
  output logic [23:0] beat_data,
  output logic        beat_sample,
  output logic [4:0]  beat_slot,
  output logic        pix_done,
  output logic [9:0]  pix_index,
  output logic        pix_line_start,
  output logic        pix_line_last,
  output logic        pix_image_start,
  output logic        pix_prev_complete,
  output logic        pix_sample,
  output logic [4:0]  pix_slot,
  output logic [5:0]  pix_samples,
  output logic [3:0]  pix_rank,
  output logic [7:0]  pix_threshold,
  output logic [30:0] pix_floor,
  output logic [3:0]  status_event
);

  localparam logic [5:0] LAST_BEAT = 6'd63;
  localparam logic [7:0] SPACING_FULL = 8'(FRAME_CYCLES);
  localparam logic [7:0] SPACING_READY = 8'(FRAME_CYCLES - 1);

  // Port handshake
  logic       accept;
  logic       pixel_accept;
  logic [5:0] port_beat;
  logic [5:0] taken_beat;
  logic [5:0] next_beat;
  logic       discarding;
  logic [7:0] spacing_count;
  logic       spacing_met;
  logic       last_allowed;
  logic       ready_next;

  // Input register
  logic        in_valid;
  logic        in_drop;
  logic        in_user;
  logic        in_last;
  logic [5:0]  in_position;
  logic [23:0] in_data;

  // Line state of the pixel being received
  logic       kept;
  logic       new_image;
  logic       first_image;
  logic       pixel_end;
  logic [9:0] pixel_index;
  logic       image_first;
  logic       prev_complete;
  logic       line_last;
  logic       sample_pixel;

  // Active settings
  logic [9:0] active_last_index;
  logic [5:0] active_samples;
  logic [3:0] active_rank;
  logic [7:0] active_threshold;
  logic [30:0] active_floor;

  // Events
  logic tlast_early;
  logic tlast_missing;
  logic tuser_in_pixel;
  logic tuser_in_line;

  // Decide the next beat position and tready
  assign accept = s_pix_tvalid & s_pix_tready;
  assign pixel_accept = accept & ~s_pix_tuser & (port_beat == LAST_BEAT);
  assign taken_beat = s_pix_tuser ? 6'd1 : (discarding ? 6'd0 : port_beat + 6'd1);
  assign next_beat = accept ? taken_beat : port_beat;
  assign spacing_met = spacing_count >= SPACING_READY;
  assign last_allowed = spacing_met & score_room;
  assign ready_next = shadow_valid & core_ready & ((next_beat != LAST_BEAT) | last_allowed);

  // Run the port handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
      port_beat <= '0;
      discarding <= 1'b1;
      spacing_count <= SPACING_FULL;
    end else begin
      s_pix_tready <= ready_next;
      port_beat <= next_beat;
      if (accept & s_pix_tuser)
        discarding <= 1'b0;
      if (pixel_accept)
        spacing_count <= 8'd1;
      else if (spacing_count != SPACING_FULL)
        spacing_count <= spacing_count + 8'd1;
    end
  end

  // Register the port inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_drop <= 1'b0;
      in_user <= 1'b0;
      in_last <= 1'b0;
      in_position <= '0;
      in_data <= '0;
    end else begin
      in_valid <= accept;
      in_drop <= discarding;
      in_user <= s_pix_tuser;
      in_last <= s_pix_tlast;
      in_position <= port_beat;
      in_data <= {s_pix_tdata[27:16], s_pix_tdata[11:0]};
    end
  end

  // Classify the registered beat
  assign kept = in_valid & (~in_drop | in_user);
  assign new_image = kept & in_user;
  assign first_image = new_image & in_drop;
  assign pixel_end = kept & ~in_user & (in_position == LAST_BEAT);
  assign line_last = pixel_index == active_last_index;
  assign sample_pixel = pixel_index[4:0] == 5'd31;

  // Check tuser and tlast against the framing
  assign tuser_in_pixel = new_image & ~first_image & (in_position != 6'd0);
  assign tuser_in_line = new_image & ~first_image & (pixel_index != 10'd0);
  assign tlast_early = kept & in_last & ~(pixel_end & line_last);
  assign tlast_missing = pixel_end & line_last & ~in_last;

  // Count pixels and lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index <= '0;
      image_first <= 1'b0;
      prev_complete <= 1'b0;
    end else if (new_image) begin
      pixel_index <= '0;
      image_first <= 1'b1;
      if (pixel_index != 10'd0)
        prev_complete <= 1'b0;
    end else if (pixel_end) begin
      image_first <= 1'b0;
      if (line_last) begin
        pixel_index <= '0;
        prev_complete <= 1'b1;
      end else begin
        pixel_index <= pixel_index + 10'd1;
      end
    end
  end

  // Copy the shadow to the active set at each image start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last_index <= 10'(RESET_LINE_LENGTH - 11'd1);
      active_samples <= RESET_LINE_LENGTH[10:5];
      active_rank <= RESET_RANK;
      active_threshold <= RESET_THRESHOLD;
      active_floor <= '0;
    end else if (new_image) begin
      active_last_index <= 10'(shadow_line_length - 11'd1);
      active_samples <= shadow_line_length[10:5];
      active_rank <= shadow_rank;
      active_threshold <= shadow_threshold;
      active_floor <= shadow_floor;
    end
  end

  // Distribute the beat to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
      beat_data <= '0;
      beat_sample <= 1'b0;
      beat_slot <= '0;
      status_event <= '0;
    end else begin
      beat_valid <= kept;
      beat_index <= in_user ? 6'd0 : in_position;
      beat_data <= in_data;
      beat_sample <= ~in_user & sample_pixel;
      beat_slot <= pixel_index[9:5];
      status_event <= {tuser_in_line, tuser_in_pixel, tlast_missing, tlast_early};
    end
  end

  // Announce an accepted pixel with its attributes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_done <= 1'b0;
      pix_index <= '0;
      pix_line_start <= 1'b0;
      pix_line_last <= 1'b0;
      pix_image_start <= 1'b0;
      pix_prev_complete <= 1'b0;
      pix_sample <= 1'b0;
      pix_slot <= '0;
      pix_samples <= '0;
      pix_rank <= '0;
      pix_threshold <= '0;
      pix_floor <= '0;
    end else begin
      pix_done <= pixel_accept;
      if (pixel_accept) begin
        pix_index <= pixel_index;
        pix_line_start <= pixel_index == 10'd0;
        pix_line_last <= line_last;
        pix_image_start <= image_first;
        pix_prev_complete <= prev_complete;
        pix_sample <= sample_pixel;
        pix_slot <= pixel_index[9:5];
        pix_samples <= active_samples;
        pix_rank <= active_rank;
        pix_threshold <= active_threshold;
        pix_floor <= active_floor;
      end
    end
  end

  // Check the frame spacing and the last beat
  last_beat_spaced: assert property (
    @(posedge clk) disable iff (!rst_n)
    pixel_accept |-> spacing_count == SPACING_FULL
  );

  last_beat_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    s_pix_tready && port_beat == LAST_BEAT |-> $past(score_room)
  );

  ready_needs_core: assert property (
    @(posedge clk) disable iff (!rst_n)
    s_pix_tready |-> $past(shadow_valid & core_ready)
  );

endmodule
