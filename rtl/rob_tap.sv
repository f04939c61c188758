// Test access port

module rob_tap (
  input  logic       clk,
  input  logic       tap_tck,
  input  logic       tap_trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  output logic       tap_bist_start,
  output logic [7:0] tap_bist_mask,
  output logic       tap_bist_serial,
  input  logic [7:0] bist_run,
  input  logic [7:0] bist_go,
  input  logic [7:0] bist_done
);

  // Use the state codes of IEEE 1149.1
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE = 32'h1B0B_C0DF;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic        select_idcode;
  logic        select_mbist;
  logic        select_bypass;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_dr;
  logic        reset_state;
  logic        sib_tdo;
  logic        dr_tdo;
  logic [7:0]  run_synced;
  logic [7:0]  go_synced;
  logic [7:0]  done_synced;

  // Follow TMS through the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign reset_state = (state == TEST_LOGIC_RESET);
  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr = (state == SHIFT_DR);
  assign update_dr = (state == UPDATE_DR);

  // Capture and shift the instruction
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= IR_IDCODE;
    end else if (reset_state) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Decode the data register
  // Every code other than IDCODE and MBIST selects BYPASS.
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist = (instruction == IR_MBIST);
  assign select_bypass = !select_idcode && !select_mbist;

  // Capture and shift IDCODE
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      idcode_shift <= '0;
    end else if (select_idcode && capture_dr) begin
      idcode_shift <= IDCODE;
    end else if (select_idcode && shift_dr) begin
      idcode_shift <= {tap_tdi, idcode_shift[31:1]};
    end
  end

  // Capture and shift BYPASS
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      bypass_shift <= 1'b0;
    end else if (select_bypass && capture_dr) begin
      bypass_shift <= 1'b0;
    end else if (select_bypass && shift_dr) begin
      bypass_shift <= tap_tdi;
    end
  end

  // Copy the status of every bank from one clk edge
  // Each bank changes run, go and done at one edge, so bits that crossed one
  // by one could mix the states before and after it.
  rob_sync_bus #(
    .WIDTH(24)
  ) u_status_sync (
    .source_clk(clk),
    .source_data({bist_run, bist_go, bist_done}),
    .dest_clk(tap_tck),
    .dest_rst_n(tap_trst_n),
    .dest_clear(reset_state),
    .dest_data({run_synced, go_synced, done_synced})
  );

  rob_sib_net u_sib_net (
    .tck(tap_tck),
    .trst_n(tap_trst_n),
    .select(select_mbist),
    .reset_state(reset_state),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .tdi(tap_tdi),
    .tdo(sib_tdo),
    .bist_run(run_synced),
    .bist_go(go_synced),
    .bist_done(done_synced),
    .bist_start(tap_bist_start),
    .bist_mask(tap_bist_mask),
    .bist_serial(tap_bist_serial)
  );

  // Drive TDO from a falling-edge flop
  assign dr_tdo = select_mbist ? sib_tdo : (select_idcode ? idcode_shift[0] : bypass_shift);

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tap_tdo <= dr_tdo;
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
