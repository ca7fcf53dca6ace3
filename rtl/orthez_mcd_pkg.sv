package orthez_mcd_pkg;

  localparam int SEGMENTS = 64;
  localparam int SEGMENT_BITS = 6;
  localparam int RECORDS = 4;

  // slot of the group table: even parity over all 64 bits
  typedef struct packed {
    logic        parity;
    logic        valid;
    logic [6:0]  count;
    logic [10:0] base;
    logic [15:0] pkey;
    logic [27:0] group;
  } table_slot_t;

  // member entry: even parity over all 34 bits
  typedef struct packed {
    logic        parity;
    logic        valid;
    logic [7:0]  user_flags;
    logic [23:0] qp;
  } member_entry_t;

  // a data packet that hit a group with a count above zero
  typedef struct packed {
    logic [10:0]  base;
    logic [6:0]   count;
    logic [5:0]   first_segment;
    logic [12:0]  payload_length;
    logic [159:0] ipv4_header;
    logic [23:0]  source_qp;
    logic [31:0]  qkey;
    logic [31:0]  immediate;
    logic         immediate_present;
    logic         solicited;
  } packet_record_t;

  // the answer to one configuration packet
  typedef struct packed {
    logic [15:0]  tag;
    logic [4:0]   count;
    logic [1:0]   packet_status;
    logic [127:0] status;
  } reply_t;

  typedef enum logic [1:0] {
    DESCRIPTOR_COPY  = 2'd0,
    DESCRIPTOR_VOID  = 2'd1,
    DESCRIPTOR_REPLY = 2'd2
  } descriptor_kind_t;

  // A reply descriptor carries its reply_t in the low bits of packet.ipv4_header
  // (status in [127:0], packet_status in [129:128], count in [134:130], tag in [150:135]),
  // so that the queue entry needs no separate reply fields.
  typedef struct packed {
    descriptor_kind_t kind;
    logic [23:0]      qp;
    logic [7:0]       user_flags;
    packet_record_t   packet;
  } copy_descriptor_t;

endpackage
