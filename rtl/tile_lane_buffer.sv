// ============================================================================
// tile_lane_buffer.sv : two-entry skid buffer of one update lane
// ============================================================================
module tile_lane_buffer #(
  parameter int STAMP_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               push,
  input  logic [11:0]        push_cell,
  input  logic [7:0]         push_free,
  input  logic [7:0]         push_occ,
  input  logic [STAMP_W-1:0] push_stamp,
  input  logic               pop,

  output logic               head_valid,
  output logic [11:0]        head_cell,
  output logic [7:0]         head_free,
  output logic [7:0]         head_occ,
  output logic [STAMP_W-1:0] head_stamp,
  output logic               skid_valid,
  output logic [STAMP_W-1:0] skid_stamp,
  output logic               empty_next,
  output logic               full_next
);

  logic [11:0] skid_cell;
  logic [7:0]  skid_free;
  logic [7:0]  skid_occ;

  logic head_from_port;
  logic head_from_skid;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;

  // Entry moves
  assign head_from_port  = push & (~head_valid | (pop & ~skid_valid));
  assign head_from_skid  = pop & skid_valid;
  assign skid_load       = push & head_valid & (skid_valid | ~pop);
  assign head_valid_next = push | skid_valid | (head_valid & ~pop);
  assign skid_valid_next = skid_load | (skid_valid & ~pop);
  assign empty_next      = ~head_valid_next;
  assign full_next       = head_valid_next & skid_valid_next;

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (head_from_port) begin
      head_cell  <= push_cell;
      head_free  <= push_free;
      head_occ   <= push_occ;
      head_stamp <= push_stamp;
    end else if (head_from_skid) begin
      head_cell  <= skid_cell;
      head_free  <= skid_free;
      head_occ   <= skid_occ;
      head_stamp <= skid_stamp;
    end
    if (skid_load) begin
      skid_cell  <= push_cell;
      skid_free  <= push_free;
      skid_occ   <= push_occ;
      skid_stamp <= push_stamp;
    end
  end

endmodule
