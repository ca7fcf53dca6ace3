module payload_buffer_manager (
  input  logic         clk,
  input  logic         reset,

  output logic [6:0]   segments_available,
  output logic [5:0]   first_free_segment,
  input  logic         admit_valid,
  input  logic [4:0]   admit_need,
  input  logic [1:0]   admit_slot,

  input  logic         row_valid,
  input  logic [7:0]   row_index,
  input  logic [5:0]   row_first_segment,
  input  logic [1:0]   row_slot,
  input  logic         end_valid,
  input  logic [1:0]   end_flags,
  input  logic [4:0]   end_need,
  input  logic [1:0]   end_slot,
  output logic         write_valid,
  output logic [8:0]   write_row,
  output logic         writer_end_valid,
  output logic [1:0]   writer_end_slot,

  input  logic         resolve_valid,
  input  logic [1:0]   resolve_slot,
  input  logic [6:0]   resolve_count,

  input  logic [2:0][5:0] walk_segment,
  output logic [2:0]   walk_written,
  output logic [2:0]   walk_last,
  output logic [2:0][3:0] walk_rows,
  output logic [2:0][5:0] walk_link,
  input  logic [5:0]   next_segment,
  output logic         next_written,
  output logic         next_last,
  output logic [3:0]   next_rows,
  input  logic [5:0]   final_segment,
  output logic         final_ended,
  output logic [1:0]   final_flags,
  input  logic         release_walk_valid,
  input  logic [5:0]   release_walk_segment,
  input  logic         release_final_valid,
  input  logic [5:0]   release_final_segment
);

  localparam int SEGMENTS = orthez_mcd_pkg::SEGMENTS;

  logic [SEGMENTS-1:0] free_map;
  logic [SEGMENTS-1:0] held;
  logic [SEGMENTS-1:0] written;
  logic [SEGMENTS-1:0] last;
  logic [1:0]          tag [SEGMENTS];
  logic [6:0]          count [SEGMENTS];
  logic [3:0]          end_rows [SEGMENTS];
  logic [1:0]          flags [SEGMENTS];
  logic [orthez_mcd_pkg::SEGMENT_BITS-1:0] link [SEGMENTS];
  logic [SEGMENTS-1:0] freeing;
  logic [SEGMENTS-1:0] freeing_q;
  logic [6:0]          freed;
  logic [6:0]          returned;
  logic [4:0]          unused;

  logic [6:0]          available;
  logic [4:0]          pending_need;
  logic [6:0]          available_next;
  logic [6:0]          available_less;
  logic [5:0]          last_free_segment;
  logic                slot_resolved [4];
  logic [6:0]          slot_count [4];
  logic                pop_resolved;
  logic [6:0]          pop_count;

  logic                admit_q;
  logic [1:0]          admit_slot_q;
  logic                resolve_q;
  logic [1:0]          resolve_slot_q;
  logic [6:0]          resolve_count_q;
  logic                release_walk_q;
  logic [5:0]          release_walk_segment_q;
  logic                release_final_q;
  logic [5:0]          release_final_segment_q;
  logic [5:0]          candidate;
  logic [SEGMENTS-1:0] pending_map;
  logic [SEGMENTS-1:0] search_map [2];
  logic [5:0]          lowest_free [2];
  logic [5:0]          highest_free;
  logic [4:0]          freed_group [4];
  logic [4:0]          freed_group_q [4];

  logic                writer_active;
  logic [5:0]          writer_segment;
  logic [3:0]          writer_rows;
  logic [4:0]          writer_pops;
  logic                row_first;
  logic                row_pop;
  logic [5:0]          segment_next;
  logic [3:0]          rows_next;
  logic [4:0]          pops_next;
  logic [3:0]          end_rows_value;
  logic [4:0]          end_return;
  logic                end_first;
  logic                end_pop;
  logic                end_writer;
  logic [SEGMENTS-1:0] pop_map;
  logic [SEGMENTS-1:0] leave_map;
  logic [SEGMENTS-1:0] end_map;
  logic [1:0]          pop_slot;
  logic [5:0]          pop_segment;
  logic [3:0]          end_rows_q;
  logic [1:0]          end_flags_q;

  // Admission, resolution and releases take effect one cycle after they are signalled, off the first-copy
  // path. The segment for the next admission is chosen a cycle ahead and held in a register: the lowest free
  // segment that no admission is waiting to take, skipping the present candidate when it is admitted now. The
  // admitted segment is held as a one-hot map, so that neither the search nor the segment state decodes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      admit_q <= 1'b0;
      pending_map <= '0;
      resolve_q <= 1'b0;
      release_walk_q <= 1'b0;
      release_final_q <= 1'b0;
      candidate <= '0;
    end else begin
      admit_q <= admit_valid;
      pending_map <= admit_valid ? SEGMENTS'(1) << candidate : '0;
      resolve_q <= resolve_valid;
      release_walk_q <= release_walk_valid;
      release_final_q <= release_final_valid;
      candidate <= admit_valid ? lowest_free[1] : lowest_free[0];
    end
  end

  always_ff @(posedge clk) begin
    admit_slot_q <= admit_slot;
    resolve_slot_q <= resolve_slot;
    resolve_count_q <= resolve_count;
    release_walk_segment_q <= release_walk_segment;
    release_final_segment_q <= release_final_segment;
  end

  assign first_free_segment = candidate;
  assign search_map[0] = free_map & ~pending_map;
  assign search_map[1] = search_map[0] & ~(SEGMENTS'(1) << candidate);

  // free segments: lowest for an admission, highest for a packet that needs its next segment, found by
  // balanced trees of two-input selects
  for (genvar search = 0; search < 2; search++) begin : g_free
    for (genvar level = 0; level < orthez_mcd_pkg::SEGMENT_BITS; level++) begin : g_search
      logic       found [SEGMENTS >> level];
      logic [5:0] lowest [SEGMENTS >> level];

      for (genvar node = 0; node < (SEGMENTS >> level); node++) begin : g_node
        if (level == 0) begin : g_leaf
          assign found[node] = search_map[search][node];
          assign lowest[node] = 6'(node);
        end else begin : g_pair
          assign found[node] = g_search[level-1].found[2*node] | g_search[level-1].found[2*node+1];
          assign lowest[node] = g_search[level-1].found[2*node] ? g_search[level-1].lowest[2*node] :
                                                                   g_search[level-1].lowest[2*node+1];
        end
      end
    end

    assign lowest_free[search] = g_search[orthez_mcd_pkg::SEGMENT_BITS-1].found[0] ?
                                 g_search[orthez_mcd_pkg::SEGMENT_BITS-1].lowest[0] :
                                 g_search[orthez_mcd_pkg::SEGMENT_BITS-1].lowest[1];
  end

  for (genvar level = 0; level < orthez_mcd_pkg::SEGMENT_BITS; level++) begin : g_high
    logic [5:0] highest [SEGMENTS >> level];

    for (genvar node = 0; node < (SEGMENTS >> level); node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign highest[node] = 6'(node);
      end else begin : g_pair
        assign highest[node] = g_free[0].g_search[level-1].found[2*node+1] ? g_high[level-1].highest[2*node+1] :
                                                                              g_high[level-1].highest[2*node];
      end
    end
  end

  assign highest_free = g_free[0].g_search[orthez_mcd_pkg::SEGMENT_BITS-1].found[1] ?
                        g_high[orthez_mcd_pkg::SEGMENT_BITS-1].highest[1] :
                        g_high[orthez_mcd_pkg::SEGMENT_BITS-1].highest[0];

  // A packet takes a next segment at most every eighth cycle, so its choice is made a cycle ahead. An
  // admission takes the lowest free segment and is refused unless a second one is free for every reserved
  // need, so the two never choose the same segment.
  always_ff @(posedge clk) begin
    last_free_segment <= highest_free;
  end

  // Segments free and not reserved. The count less this cycle's need is registered beside the count, and the
  // admission flag of the cycle before picks one, so that the admission test compares against a register.
  assign available_next = available - {2'd0, pending_need} + returned + {2'd0, unused};
  assign segments_available = admit_q ? available_less : available;

  // freed segments are counted in two steps, four groups of sixteen and then their sum
  for (genvar group = 0; group < 4; group++) begin : g_freed
    bit_count #(
      .LEVELS (4)
    ) u_freed (
      .bits  (freeing_q[16*group +: 16]),
      .count (freed_group[group])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_group_q <= '{default: '0};
    end else begin
      freed_group_q <= freed_group;
    end
  end

  assign freed = (7'(freed_group_q[0]) + 7'(freed_group_q[1])) + (7'(freed_group_q[2]) + 7'(freed_group_q[3]));

  // segments that come back are counted three cycles late, which only delays an admission
  always_ff @(posedge clk) begin
    if (reset) begin
      freeing_q <= '0;
      available <= 7'd64;
      available_less <= 7'd64;
      pending_need <= '0;
      returned <= '0;
      unused <= '0;
    end else begin
      freeing_q <= freeing;
      available <= available_next;
      available_less <= available_next - {2'd0, admit_need};
      pending_need <= admit_valid ? admit_need : 5'd0;
      returned <= freed;
      unused <= end_valid ? end_return : 5'd0;
    end
  end

  // resolution state of each packet slot, for segments taken after the lookup resolved
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (reset || (admit_q && (admit_slot_q == 2'(slot)))) begin
        slot_resolved[slot] <= 1'b0;
      end else if (resolve_q && (resolve_slot_q == 2'(slot))) begin
        slot_resolved[slot] <= 1'b1;
        slot_count[slot] <= resolve_count_q;
      end
    end
  end

  assign pop_resolved = (resolve_q & (resolve_slot_q == pop_slot)) | slot_resolved[pop_slot];
  assign pop_count = (resolve_q & (resolve_slot_q == pop_slot)) ? resolve_count_q : slot_count[pop_slot];

  // ingress writer: row 0 goes to the first segment, every eighth row to a new one
  assign row_first = row_valid & (row_index == 8'd0);
  assign row_pop = row_valid & (row_index != 8'd0) & (row_index[2:0] == 3'd0);
  assign segment_next = row_first ? row_first_segment : row_pop ? last_free_segment : writer_segment;
  assign rows_next = (row_first | row_pop) ? 4'd1 : writer_rows + {3'd0, row_valid};
  assign pops_next = row_first ? 5'd0 : writer_pops + {4'd0, row_pop};
  assign end_rows_value = (row_valid | writer_active) ? rows_next : 4'd0;
  assign end_first = end_valid & (row_valid ? row_first : ~writer_active);
  assign end_pop = end_valid & row_pop;
  assign end_writer = end_valid & ~row_first & ~row_pop & (row_valid | writer_active);
  assign end_return = end_need - 5'd1 - ((row_valid | writer_active) ? pops_next : 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_active <= 1'b0;
      write_valid <= 1'b0;
      writer_end_valid <= 1'b0;
    end else begin
      writer_active <= (writer_active | row_valid) & ~end_valid;
      write_valid <= row_valid;
      writer_end_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    writer_segment <= segment_next;
    writer_rows <= rows_next;
    writer_pops <= pops_next;
    if (row_valid) begin
      write_row <= {segment_next, row_index[2:0]};
    end
    if (end_valid) begin
      writer_end_slot <= end_slot;
    end
  end

  // Row and end events reach the segment state a cycle late, as registered one-hot maps, so that the ingress
  // beat decode does not fan out into the 64 segments in its own cycle. The writer itself is not delayed, and
  // copy egress only sees a segment written one cycle later.
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_event
    logic first_hit;
    logic pop_hit;
    logic writer_hit;

    // the segment compares come from registers, and the row and end events only select among them
    assign first_hit = row_first_segment == 6'(segment);
    assign pop_hit = last_free_segment == 6'(segment);
    assign writer_hit = writer_segment == 6'(segment);

    always_ff @(posedge clk) begin
      if (reset) begin
        pop_map[segment] <= 1'b0;
        leave_map[segment] <= 1'b0;
        end_map[segment] <= 1'b0;
      end else begin
        pop_map[segment] <= row_pop & pop_hit;
        leave_map[segment] <= row_pop & writer_hit;
        end_map[segment] <= (end_first & first_hit) | (end_pop & pop_hit) | (end_writer & writer_hit);
      end
    end
  end

  always_ff @(posedge clk) begin
    pop_slot <= row_slot;
    pop_segment <= last_free_segment;
    end_rows_q <= end_rows_value;
    end_flags_q <= end_flags;
  end

  // segment state
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic admit_here;
    logic pop_here;
    logic leave_here;
    logic end_here;
    logic resolve_here;
    logic [1:0] releases;

    assign admit_here = pending_map[segment];
    assign pop_here = pop_map[segment];
    assign leave_here = leave_map[segment];
    assign end_here = end_map[segment];
    assign resolve_here = resolve_q & held[segment] & ~free_map[segment] & (tag[segment] == resolve_slot_q);
    assign releases = {1'b0, release_walk_q & (release_walk_segment_q == 6'(segment))} +
                      {1'b0, release_final_q & (release_final_segment_q == 6'(segment))};
    assign freeing[segment] = ~free_map[segment] & ~held[segment] & written[segment] & (count[segment] == 7'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        free_map[segment] <= 1'b1;
        held[segment] <= 1'b0;
        written[segment] <= 1'b0;
        last[segment] <= 1'b0;
        count[segment] <= '0;
      end else if (admit_here) begin
        free_map[segment] <= 1'b0;
        held[segment] <= 1'b1;
        written[segment] <= end_here;
        last[segment] <= end_here;
        count[segment] <= '0;
      end else if (pop_here) begin
        free_map[segment] <= 1'b0;
        held[segment] <= ~pop_resolved;
        written[segment] <= end_here;
        last[segment] <= end_here;
        count[segment] <= pop_count;
      end else begin
        if (freeing[segment]) begin
          free_map[segment] <= 1'b1;
        end
        if (resolve_here) begin
          held[segment] <= 1'b0;
          count[segment] <= resolve_count_q;
        end else begin
          count[segment] <= count[segment] - {5'd0, releases};
        end
        if (leave_here | end_here) begin
          written[segment] <= 1'b1;
        end
        if (end_here) begin
          last[segment] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (admit_here) begin
        tag[segment] <= admit_slot_q;
      end else if (pop_here) begin
        tag[segment] <= pop_slot;
      end
      if (leave_here) begin
        end_rows[segment] <= 4'd8;
        link[segment] <= pop_segment;
      end
      if (end_here) begin
        end_rows[segment] <= end_rows_q;
        flags[segment] <= end_flags_q;
      end
    end
  end

  // what copy egress sees of a segment: the rows it may read, whether the packet ended in it, and its link
  for (genvar lookup = 0; lookup < 3; lookup++) begin : g_walk
    assign walk_written[lookup] = written[walk_segment[lookup]];
    assign walk_last[lookup] = last[walk_segment[lookup]];
    assign walk_link[lookup] = link[walk_segment[lookup]];
    assign walk_rows[lookup] = written[walk_segment[lookup]] ? end_rows[walk_segment[lookup]] :
                               (writer_active & (writer_segment == walk_segment[lookup])) ? writer_rows : 4'd0;
  end
  assign next_written = written[next_segment];
  assign next_last = last[next_segment];
  assign next_rows = written[next_segment] ? end_rows[next_segment] :
                     (writer_active & (writer_segment == next_segment)) ? writer_rows : 4'd0;
  assign final_ended = written[final_segment] & last[final_segment];
  assign final_flags = flags[final_segment];

endmodule
