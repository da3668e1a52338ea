// ==========================================================================
// frw_sequencer.sv  Release sequencer for superblock line bursts
// ==========================================================================

module frw_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      sb_ready,
  input  logic [7:0][5:0] sb_lines,
  input  logic            word_taken,
  output logic [7:0]      rel_req,
  output logic [7:0][1:0] rel_plane,
  output logic [7:0][5:0] rel_line,
  output logic [7:0]      rel_last
);

  localparam logic [1:0] PLANE_Y  = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // The output stage holds 16 FIFO words and the port register
  localparam logic [4:0] CREDITS = 5'd17;

  // Lowest set bit, one-hot
  function automatic logic [15:0] lowest_set(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // Columns above the one granted
  function automatic logic [7:0] columns_above(input logic [7:0] grant);
    logic [7:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      above[i] = above[i-1] | grant[i-1];
    end
    return above;
  endfunction

  logic [7:0][1:0] queue_count_q;
  logic [7:0][5:0] queue_head_q;
  logic [7:0][5:0] queue_tail_q;
  logic [7:0][1:0] plane_q;
  logic [7:0][5:0] line_q;
  logic [7:0]      last_q;
  logic [7:0]      grant_q;
  logic            granted_q;
  logic [1:0]      gap_q;
  logic [4:0]      credit_q;
  logic [7:0]      after_last_q;

  // ------------------------------------------------------------------------
  // Grant decision
  // ------------------------------------------------------------------------

  logic        can_grant;
  logic        room_luma;
  logic        room_chroma;
  logic [7:0]  column_ready;
  logic [7:0]  column_room;
  logic [15:0] rotated_pick;
  logic [7:0]  pick;
  logic        pick_room;
  logic [7:0]  grant_d;

  assign can_grant = !granted_q && gap_q == 2'd0;
  assign room_luma = credit_q >= 5'd4;
  assign room_chroma = credit_q >= 5'd2;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      column_ready[k] = queue_count_q[k] != 2'd0 || sb_ready[k];
      column_room[k] = plane_q[k] == PLANE_Y ? room_luma : room_chroma;
    end
  end

  // Round-robin from the column after the last one served. A column whose
  // burst does not fit the free room is waited for, never skipped. A column
  // that becomes ready during that wait is served at another place in the
  // order, so only each column's own order is fixed by the data.
  assign rotated_pick = lowest_set({column_ready, column_ready & after_last_q});
  assign pick = rotated_pick[15:8] | rotated_pick[7:0];
  assign pick_room = (pick & column_room) != 8'd0;
  assign grant_d = can_grant && pick_room ? pick : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      granted_q <= 1'b0;
    end else begin
      grant_q <= grant_d;
      granted_q <= can_grant && pick_room;
    end
  end

  // ------------------------------------------------------------------------
  // Burst spacing, credit and round-robin state
  // ------------------------------------------------------------------------

  // Bookkeeping follows the grant register by one cycle. No decision is
  // taken in that cycle, so the next decision always sees it.
  logic [7:0] column_luma;
  logic       burst_luma;
  logic [4:0] credit_spent;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      column_luma[k] = plane_q[k] == PLANE_Y;
    end
  end

  assign burst_luma = (grant_q & column_luma) != 8'd0;

  always_comb begin
    if (!granted_q) begin
      credit_spent = 5'd0;
    end else if (burst_luma) begin
      credit_spent = 5'd4;
    end else begin
      credit_spent = 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_q <= 2'd0;
      credit_q <= CREDITS;
      after_last_q <= 8'd0;
    end else begin
      credit_q <= credit_q - credit_spent + {4'd0, word_taken};
      if (granted_q) begin
        gap_q <= burst_luma ? 2'd2 : 2'd0;
        after_last_q <= columns_above(grant_q);
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Column queues and line walk
  // ------------------------------------------------------------------------

  logic [7:0]      pop;
  logic [7:0][1:0] queue_left;
  logic [7:0][5:0] chroma_last_line;
  logic [7:0][1:0] next_plane;
  logic [7:0][5:0] next_line;
  logic [7:0]      next_last;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pop[k] = grant_q[k] && last_q[k];
      queue_left[k] = queue_count_q[k] - {1'b0, pop[k]};
      chroma_last_line[k] = {1'b0, queue_head_q[k][5:1]};

      next_plane[k] = plane_q[k];
      next_line[k] = line_q[k] + 6'd1;
      next_last[k] = 1'b0;
      case (plane_q[k])
        PLANE_Y: begin
          if (line_q[k] == queue_head_q[k]) begin
            next_plane[k] = PLANE_CB;
            next_line[k] = 6'd0;
          end
        end
        PLANE_CB: begin
          if (line_q[k] == chroma_last_line[k]) begin
            next_plane[k] = PLANE_CR;
            next_line[k] = 6'd0;
            next_last[k] = chroma_last_line[k] == 6'd0;
          end
        end
        default: begin
          if (last_q[k]) begin
            next_plane[k] = PLANE_Y;
            next_line[k] = 6'd0;
          end else begin
            next_last[k] = line_q[k] + 6'd1 == chroma_last_line[k];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        queue_count_q[k] <= 2'd0;
        plane_q[k] <= PLANE_Y;
        line_q[k] <= 6'd0;
        last_q[k] <= 1'b0;
      end else begin
        queue_count_q[k] <= queue_left[k] + {1'b0, sb_ready[k]};
        if (grant_q[k]) begin
          plane_q[k] <= next_plane[k];
          line_q[k] <= next_line[k];
          last_q[k] <= next_last[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (pop[k]) begin
        queue_head_q[k] <= queue_tail_q[k];
      end
      if (sb_ready[k] && queue_left[k] == 2'd0) begin
        queue_head_q[k] <= sb_lines[k];
      end
      if (sb_ready[k] && queue_left[k] == 2'd1) begin
        queue_tail_q[k] <= sb_lines[k];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Release request bundle
  // ------------------------------------------------------------------------

  assign rel_req = grant_q;
  assign rel_plane = plane_q;
  assign rel_line = line_q;
  assign rel_last = last_q;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  logic [7:0] queue_full;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      queue_full[k] = queue_left[k] == 2'd2;
    end
  end

  // Checks begin once rst_n has been low for two cycles. rst_n comes from
  // the third register of the reset pipeline, so its first three values can
  // be random start values, and only lows after them count. These registers
  // feed assertions alone and are given start values.
  logic [1:0] start_edges_q = 2'd0;
  logic       reset_low_q = 1'b0;
  logic       reset_seen_q = 1'b0;
  logic       grant_due_q;

  always @(posedge clk) begin
    start_edges_q <= start_edges_q + 2'(start_edges_q != 2'd3);
    reset_low_q <= !rst_n && start_edges_q == 2'd3;
    reset_seen_q <= reset_seen_q || (reset_low_q && !rst_n);
    grant_due_q <= rst_n && can_grant && pick_room;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen_q) begin
      if (grant_due_q)
        no_idle_grant_cycle: assert (rel_req != 8'd0);
      no_queue_overflow: assert ((sb_ready & queue_full) == 8'd0);
      credit_in_range: assert (credit_q <= CREDITS);
    end
  end

  // History of the last seven cycles for the release latency check of the
  // top. It holds sb_ready where the sequencer was idle with every credit
  // home, and a reset clears it because the releases in flight are lost.
  logic            idle;
  logic [6:0][7:0] idle_ready_q;

  assign idle = credit_q == CREDITS && !granted_q && gap_q == 2'd0 && queue_count_q == '0;

  always @(posedge clk) begin
    if (!rst_n)
      idle_ready_q <= '0;
    else
      idle_ready_q <= {idle_ready_q[5:0], sb_ready & {8{idle}}};
  end

endmodule
