// Release 1.4's file, written by tests/lockstep/lockstep.py --write-reference from 7871770 and eco/blanking.patch
// Frame sequencer

module hst_sequencer
  import hst_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        once_request,
  input  logic [15:0] window,
  input  logic [5:0]  guard,
  input  logic [5:0]  latency,
  input  logic [3:0]  slice_ready,
  input  logic        buffer_empty,
  input  logic        last_result,
  output logic        tdc_gate,
  output logic [1:0]  lt_phase,
  output logic        lt_strobe,
  output logic        hit_take,
  output logic [1:0]  hit_q,
  output logic        hit_in_frame,
  output logic        frame_start,
  output logic        readout_start,
  output logic        readout_issue,
  output logic        ready,
  output logic        busy,
  output logic [5:0]  frame
);

  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    GUARD,
    GAP,
    DRAINING,
    WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] remaining;
  logic [15:0] remaining_next;
  logic [15:0] window_last;
  logic [5:0]  guard_length;
  logic [5:0]  gap_length;
  logic [15:0] window_live_last;
  logic [5:0]  gap_live;
  logic        once_pending;
  logic        results_pending;
  logic        segment_end;
  logic        guard_done;
  logic        window_open;
  logic        readout_go;

  // derive the frame parameters
  assign window_live_last = window - 16'(window != '0);
  assign gap_live         = (latency > guard) ? latency - guard : '0;

  // decode start, segment end and busy
  assign frame_start = state == IDLE && (run || once_pending) && ready && !results_pending;
  assign segment_end = remaining == '0;
  assign guard_done  = segment_end && (state == GUARD || (state == WINDOW && guard_length == '0));
  assign busy        = state != IDLE || results_pending;

  // step through windows, guards, gaps and the drain
  always_comb begin
    state_next     = state;
    remaining_next = remaining - 16'd1;
    window_open    = 1'b0;
    readout_go     = 1'b0;
    case (state)
      IDLE: begin
        if (frame_start) begin
          state_next     = WINDOW;
          remaining_next = window_live_last;
          window_open    = 1'b1;
        end
      end
      WINDOW, GUARD: begin
        if (guard_done) begin
          if (lt_phase == 2'd3) begin
            state_next     = DRAINING;
            remaining_next = 16'(DRAIN - 1);
          end else if (gap_length != '0) begin
            state_next     = GAP;
            remaining_next = 16'(gap_length - 6'd1);
          end else begin
            state_next     = WINDOW;
            remaining_next = window_last;
            window_open    = 1'b1;
          end
        end else if (state == WINDOW && segment_end) begin
          state_next     = GUARD;
          remaining_next = 16'(guard_length - 6'd1);
        end
      end
      GAP: begin
        if (segment_end) begin
          state_next     = WINDOW;
          remaining_next = window_last;
          window_open    = 1'b1;
        end
      end
      DRAINING: begin
        if (segment_end) begin
          state_next = WAIT;
        end
      end
      default: begin
        if (buffer_empty) begin
          state_next = IDLE;
          readout_go = 1'b1;
        end
      end
    endcase
  end

  // drive the gate, strobe and phase from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      remaining <= '0;
      lt_phase  <= '0;
      tdc_gate  <= 1'b0;
      lt_strobe <= 1'b0;
    end else begin
      state     <= state_next;
      remaining <= remaining_next;
      tdc_gate  <= state_next == WINDOW;
      lt_strobe <= window_open;
      if (frame_start) begin
        lt_phase <= '0;
      end else if (window_open) begin
        lt_phase <= lt_phase + 2'd1;
      end
    end
  end

  // copy the frame parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_last  <= '0;
      guard_length <= '0;
      gap_length   <= '0;
    end else if (frame_start) begin
      window_last  <= window_live_last;
      guard_length <= guard;
      gap_length   <= gap_live;
    end
  end

  // describe the cycle of the captured hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_take     <= 1'b0;
      hit_q        <= '0;
      hit_in_frame <= 1'b0;
    end else begin
      hit_take     <= state == WINDOW || state == GUARD;
      hit_q        <= ~lt_phase;
      hit_in_frame <= state inside {WINDOW, GUARD, GAP, DRAINING};
    end
  end

  // track requests, readout and the frame number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      once_pending    <= 1'b0;
      results_pending <= 1'b0;
      readout_start   <= 1'b0;
      readout_issue   <= 1'b0;
      ready           <= 1'b0;
      frame           <= '0;
    end else begin
      once_pending    <= once_request || (once_pending && !frame_start);
      results_pending <= readout_go || (results_pending && !last_result);
      readout_start   <= readout_go;
      readout_issue   <= readout_start;
      ready           <= &slice_ready;
      frame           <= frame + 6'(readout_start);
    end
  end

endmodule
