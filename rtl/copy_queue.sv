module copy_queue
  import orthez_mcd_pkg::*;
#(
  parameter int DEPTH = 16,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  write_valid,
  input  copy_descriptor_t      write_descriptor,
  output logic [COUNT_BITS-1:0] count,
  output logic                  descriptor_valid,
  input  logic                  descriptor_ready,
  output copy_descriptor_t      descriptor
);

  // the output register is one of the DEPTH entries
  localparam int STORAGE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORAGE);

  copy_descriptor_t        entries [STORAGE];
  logic [STORAGE-1:0]      read_slot;
  copy_descriptor_t        read_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    storage_empty;
  logic                    head_valid;
  logic                    head_open;
  logic                    head_from_storage;
  logic                    head_from_write;
  logic                    storage_write;
  logic                    pop;
  logic                    head_clk;

  assign pop = head_valid & descriptor_ready;
  assign head_open = ~head_valid | pop;
  assign storage_empty = stored == '0;
  assign head_from_storage = head_open & ~storage_empty;
  assign head_from_write = head_open & storage_empty & write_valid;
  assign storage_write = write_valid & ~head_from_write;

  // entries
  for (genvar i = 0; i < STORAGE; i++) begin : g_entry
    logic             entry_clk;
    copy_descriptor_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (storage_write & (write_pointer == POINTER_BITS'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_descriptor;
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (storage_write) begin
      write_pointer <= (write_pointer == POINTER_BITS'(STORAGE - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  // The read position is one-hot, so that the entry select is a single AND-OR level.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= STORAGE'(1);
    end else if (head_from_storage) begin
      read_slot <= {read_slot[STORAGE-2:0], read_slot[STORAGE-1]};
    end
  end

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < STORAGE; i++) begin
      read_entry = read_entry | (read_slot[i] ? entries[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end else begin
      stored <= stored + COUNT_BITS'(storage_write) - COUNT_BITS'(head_from_storage);
    end
  end

  // Output register, written straight from the input when the queue is empty. The select needs only
  // whether the storage is empty, because the gate decides whether the register loads at all.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= ~storage_empty | write_valid;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_storage | head_from_write),
    .scan_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    descriptor <= storage_empty ? write_descriptor : read_entry;
  end

  assign descriptor_valid = head_valid;
  assign count = stored + COUNT_BITS'(head_valid);

endmodule
