// Return capture and macro writes

module rob_rtn_write #(
  parameter int SLOTS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // returns from the top
  input  logic                  rtn_valid,
  input  logic [4:0]            rtn_slot,
  input  logic                  rtn_beat,
  input  logic [255:0]          rtn_data,
  input  logic [11:0]           rtn_source,
  input  logic [2:0]            rtn_code,
  input  logic                  rtn_write,

  input  logic [SLOTS-1:0]      allocated,
  input  logic [SLOTS-1:0]      got_beat0,
  input  logic [SLOTS-1:0]      got_beat1,
  input  logic [SLOTS-1:0][5:0] slot_id,
  input  logic [SLOTS-1:0]      slot_write,

  // returned beat of an allocated slot
  output logic                  return_valid,
  output logic [4:0]            return_slot,
  output logic                  return_beat,

  // data macro write port
  output logic                  data_wen,
  output logic [5:0]            data_waddr,
  output logic [255:0]          data_wdata,

  // header macro write port
  output logic                  header_wen,
  output logic [4:0]            header_waddr,
  output logic [45:0]           header_wdata,
  output logic [45:0]           header_wmask,

  output logic                  rtn_stale
);

  logic        beat_valid;
  logic [11:0] beat_source;
  logic [2:0]  beat_code;
  logic        slot_allocated;
  logic        slot_first;
  logic [5:0]  id_of_slot;
  logic        write_of_slot;
  logic [31:0] allocated_all;
  logic [31:0] got_beat0_all;
  logic [31:0] got_beat1_all;

  logic [5:0]  header_id;
  logic        header_write;
  logic [11:0] header_source;
  logic [2:0]  header_code;
  logic        mask_first;
  logic        mask_beat0;
  logic        mask_beat1;

  // Register the return
  // These flops drive the data macros, so the beat is written at the next edge.
  // Completions of writes carry no data and leave the data macros alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      data_wen <= 1'b0;
    end else begin
      beat_valid <= rtn_valid;
      data_wen <= rtn_valid & ~rtn_write;
    end
  end

  always_ff @(posedge clk) begin
    return_slot <= rtn_slot;
    return_beat <= rtn_beat;
    beat_source <= rtn_source;
    beat_code <= rtn_code;
    data_waddr <= {rtn_slot, rtn_beat};
    data_wdata <= rtn_data;
  end

  // Look up the slot of the beat
  assign allocated_all = 32'(allocated);
  assign got_beat0_all = 32'(got_beat0);
  assign got_beat1_all = 32'(got_beat1);
  assign slot_allocated = allocated_all[return_slot];
  assign slot_first = ~got_beat0_all[return_slot] & ~got_beat1_all[return_slot];

  always_comb begin
    id_of_slot = '0;
    write_of_slot = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      id_of_slot = id_of_slot | ({6{return_slot == 5'(i)}} & slot_id[i]);
      write_of_slot = write_of_slot | ((return_slot == 5'(i)) & slot_write[i]);
    end
  end

  // Drop a beat that reaches a free slot
  assign return_valid = beat_valid & slot_allocated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtn_stale <= 1'b0;
    end else begin
      rtn_stale <= beat_valid & ~slot_allocated;
    end
  end

  // Register the header write
  // The first beat of a slot also writes its ID and write flag. The header is
  // written one edge after the data because the ID is looked up by slot first;
  // a slot is granted, and its header read, no earlier than four edges later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_wen <= 1'b0;
    end else begin
      header_wen <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_waddr <= return_slot;
    header_id <= id_of_slot;
    header_write <= write_of_slot;
    header_source <= beat_source;
    header_code <= beat_code;
    mask_first <= slot_first;
    mask_beat0 <= ~return_beat;
    mask_beat1 <= return_beat;
  end

  assign header_wdata = {9'd0, header_code, header_source, header_code, header_source, header_write, header_id};
  assign header_wmask = {9'd0, {15{mask_beat1}}, {15{mask_beat0}}, {7{mask_first}}};

endmodule
