module cuckoo_lookup
  import orthez_mcd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  clear_done,
  input  logic                  lookup_valid,
  output logic                  lookup_ready,
  input  logic [43:0]           lookup_key,
  output logic                  read_request,
  output logic [1:0][7:0]       read_row,
  input  logic [1:0][127:0]     read_data,
  input  table_slot_t           hand,
  input  logic                  hand_valid,
  input  table_slot_t [1:0]     stash,
  input  logic [1:0]            stash_valid,
  output logic                  result_valid,
  output logic                  result_hit,
  output logic                  result_parity_error,
  output logic [10:0]           result_base,
  output logic [6:0]            result_count
);

  logic              accept;
  logic              compare;
  logic [1:0][7:0]   key_row;
  logic              key_clk;
  logic [43:0]       key;
  table_slot_t [6:0] candidate;
  logic [6:0]        present;
  logic [6:0]        match;
  logic [6:0]        parity_bad;
  logic              hit;
  logic              parity_error;
  logic [10:0]       base;
  logic [10:0]       matched_base [7];
  logic [6:0]        matched_count [7];
  logic [6:0]        count;
  logic              key_odd;
  logic              result_load;
  logic              result_clk;

  // accept and hash
  assign accept = lookup_valid && lookup_ready;
  assign lookup_ready = clear_done && !read_request;

  table_hash u_hash (
    .key  (lookup_key),
    .row0 (key_row[0]),
    .row1 (key_row[1])
  );

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clk   (key_clk)
  );

  // The key's parity is registered with the key, inverted for the valid bit, so that the slot parity tree
  // takes it as a register input at its deepest level.
  always_ff @(posedge key_clk) begin
    key <= lookup_key;
    key_odd <= ~^lookup_key;
    read_row <= key_row;
  end

  // read request in the cycle before the macros read, compare in the cycle after
  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      compare <= 1'b0;
    end else begin
      read_request <= accept;
      compare <= read_request;
    end
  end

  // candidates: four slots of the two rows, then the in-hand entry and the stash
  assign candidate[3:0] = read_data;
  assign candidate[4] = hand;
  assign candidate[6:5] = stash;
  assign present[3:0] = {candidate[3].valid, candidate[2].valid, candidate[1].valid, candidate[0].valid};
  assign present[4] = hand_valid;
  assign present[6:5] = stash_valid;

  // The in-hand entry and the stash change only at edges where the insert engine has the macros, never
  // at a lookup's read edge, so in the cycle after the read they still hold what went with the rows read.
  for (genvar i = 0; i < 7; i++) begin : g_compare
    assign match[i] = present[i] && {candidate[i].group, candidate[i].pkey} == key;
  end

  // A slot's parity counts only when its key matches, and then its key bits equal the lookup key and its
  // valid bit is set, so the parity of the read slots is taken over the other bits and the key's parity.
  // That tree is one level shallower than the one over the whole slot.
  for (genvar i = 0; i < 4; i++) begin : g_slot_parity
    assign parity_bad[i] = ^{candidate[i].base, candidate[i].count, candidate[i].parity, key_odd};
  end

  for (genvar i = 4; i < 7; i++) begin : g_register_parity
    assign parity_bad[i] = ^candidate[i];
  end

  // Compare and select. Each candidate's fields are masked by its key match first and by its parity
  // last, since the parity tree is the deeper of the two.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      matched_base[i] = match[i] ? candidate[i].base : 11'd0;
      matched_count[i] = match[i] ? candidate[i].count : 7'd0;
    end
  end

  always_comb begin
    hit = 1'b0;
    base = 11'd0;
    count = 7'd0;
    for (int i = 0; i < 7; i++) begin
      hit = hit | (match[i] && !parity_bad[i]);
      base = base | (parity_bad[i] ? 11'd0 : matched_base[i]);
      count = count | (parity_bad[i] ? 7'd0 : matched_count[i]);
    end
  end

  // only a candidate whose key matches counts for parity, so a packet to another key is never blamed on it
  assign parity_error = !hit && |(match & parity_bad);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare;
    end
  end

  // The result is gated rather than selected at its inputs, which keeps a mux off the compare path.
  assign result_load = compare || reset;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_hit <= 1'b0;
      result_parity_error <= 1'b0;
    end else begin
      result_hit <= hit;
      result_parity_error <= parity_error;
    end
    result_base <= base;
    result_count <= count;
  end

endmodule
