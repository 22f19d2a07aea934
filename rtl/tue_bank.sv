// ----------------------------------------------------------------------------
// tue_bank.sv : tap bank partition
// ----------------------------------------------------------------------------

module tue_bank
  import tue_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [FWD_W-1:0]       fwd_in,
  output logic [FWD_W-1:0]       fwd_out,
  input  logic [RET_W-1:0]       pass_in,
  output logic [RET_W-1:0]       pass_out,
  output logic [RET_W-1:0]       ret_out,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================

  assign fwd_out[FWD_NEAR]            = fwd_in[FWD_FAR];
  assign fwd_out[FWD_FAR]             = 1'b0;
  assign fwd_out[FWD_W-1:FWD_OP]      = fwd_in[FWD_W-1:FWD_OP];
  assign pass_out                     = pass_in;
  assign scan_out                     = '0;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        entry_clk;
  logic        entry_access;
  logic        first_half;
  logic [1:0]  entry_op;
  logic [5:0]  entry_bin;
  logic        entry_leak;
  logic [3:0]  entry_shift;
  logic [63:0] entry_x;
  logic [63:0] entry_error;
  logic        sweeping;
  logic [6:0]  sweep_row;

  // The wide fields load only with an operation for this bank, and an
  // update must stay in place for its second half.
  tue_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fwd_in[FWD_NEAR]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_op    <= fwd_in[FWD_OP +: 2];
    entry_bin   <= fwd_in[FWD_BIN +: 6];
    entry_leak  <= fwd_in[FWD_LEAK];
    entry_shift <= fwd_in[FWD_M +: 4];
    entry_x     <= fwd_in[FWD_X +: LANE_W];
    entry_error <= fwd_in[FWD_ERR +: LANE_W];
  end

  // Operation valids
  // Decoded on entry, so the half selects of the products come from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_half   <= 1'b0;
      entry_access <= 1'b0;
    end else begin
      first_half   <= fwd_in[FWD_NEAR] & ~sweeping & (fwd_in[FWD_OP +: 2] == OP_UPDATE);
      entry_access <= fwd_in[FWD_NEAR] & ~sweeping & (fwd_in[FWD_OP +: 2] != OP_UPDATE);
    end
  end

  // ==========================================================================
  // Slot decode
  // ==========================================================================

  logic        entry_update;
  logic        entry_write;
  logic [3:0]  entry_tap;
  logic        second_half;
  logic        slot_valid;
  logic        slot_update;
  logic        slot_leak;
  logic [6:0]  slot_row;
  logic [7:0]  slot_written;
  logic [7:0]  slot_mask;
  logic [1:0]  slot_code;
  logic [15:0] slot_error [2];

  assign entry_update = entry_op == OP_UPDATE;
  assign entry_write  = entry_op == OP_WRITE;
  assign entry_tap    = entry_x[3:0];
  assign slot_valid   = entry_access | first_half | second_half;
  assign slot_update  = first_half | second_half;
  assign slot_leak    = slot_update & entry_leak & (entry_shift != 4'd0);
  assign slot_row     = {entry_bin, entry_update ? second_half : entry_tap[3]};
  assign slot_written = (entry_access & entry_write) ? 8'd1 << entry_tap[2:0] : 8'd0;
  assign slot_mask    = {8{slot_update}} | slot_written;

  always_comb begin
    if (entry_update)
      slot_code = second_half ? RET_HALF1 : RET_HALF0;
    else if (entry_write)
      slot_code = RET_WDONE;
    else
      slot_code = RET_RDATA;
  end

  always_ff @(posedge clk) begin
    if (rst)
      second_half <= 1'b0;
    else
      second_half <= first_half;
  end

  // Error modes of the half
  // Both selects are low outside an update, so the products are zero there.
  for (genvar pair = 0; pair < 2; pair++) begin : g_error
    assign slot_error[pair] = ({16{first_half}}  & entry_error[16*pair +: 16])
                            | ({16{second_half}} & entry_error[16*(pair+2) +: 16]);
  end

  // Inputs of the half
  // Gated like the errors, so that a sweep slot after power-up multiplies two
  // known zeros and writes known zeros in a four-state simulation too.
  logic [LANE_W-1:0] slot_sample;

  assign slot_sample = {LANE_W{slot_update}} & entry_x;

  // ==========================================================================
  // Clear sweep
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping  <= ~&sweep_row;
      sweep_row <= sweep_row + 7'd1;
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic [7:0]  read_mask;
  logic        read_returns;
  logic [6:0]  read_row;
  logic [1:0]  read_code;
  logic [2:0]  read_tap;
  logic        read_leak;
  logic [3:0]  read_shift;
  logic [31:0] read_word;
  logic [7:0]  select_write;
  logic [7:0]  select_recent;
  logic [7:0]  select_older;
  logic [7:0]  select_memory;
  logic [7:0]  recent_hit;
  logic [7:0]  older_hit;
  logic [7:0]  modify_mask;
  logic [6:0]  modify_row;
  logic [7:0]  commit_mask;
  logic [6:0]  commit_row;

  // Forward sources for the tap read register
  // Operations two and three slots ahead write back after this slot's SRAM
  // read or in the same cycle, which still returns the old row.
  assign recent_hit = modify_mask & {8{slot_row == modify_row}};
  assign older_hit  = commit_mask & {8{slot_row == commit_row}};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_mask    <= '0;
      read_returns <= 1'b0;
    end else begin
      read_mask    <= slot_mask | {8{sweeping}};
      read_returns <= slot_valid;
    end
  end

  // A sweep slot selects no source, so it writes zeros through the pipeline.
  always_ff @(posedge clk) begin
    read_row      <= sweeping ? sweep_row : slot_row;
    read_code     <= slot_code;
    read_tap      <= entry_tap[2:0];
    read_leak     <= slot_leak;
    read_shift    <= entry_shift;
    read_word     <= entry_error[31:0];
    select_write  <= slot_written;
    select_recent <= {8{~sweeping}} & ~slot_written & recent_hit;
    select_older  <= {8{~sweeping}} & ~slot_written & ~recent_hit & older_hit;
    select_memory <= {8{~sweeping}} & ~slot_written & ~recent_hit & ~older_hit;
  end

  // ==========================================================================
  // Modify stage
  // ==========================================================================

  logic        modify_returns;
  logic [1:0]  modify_code;
  logic [2:0]  modify_tap;
  logic        modify_leak;
  logic [3:0]  modify_shift;
  logic [7:0]  modify_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_mask    <= '0;
      modify_returns <= 1'b0;
    end else begin
      modify_mask    <= read_mask;
      modify_returns <= read_returns;
    end
  end

  // Loop forward select
  // Compared one cycle early to keep the row compare out of the loop. A tap
  // write keeps its own data against the slot just ahead.
  always_ff @(posedge clk) begin
    modify_row     <= read_row;
    modify_code    <= read_code;
    modify_tap     <= read_tap;
    modify_leak    <= read_leak;
    modify_shift   <= read_shift;
    modify_forward <= modify_mask & {8{read_row == modify_row}} & ~select_write;
  end

  // ==========================================================================
  // Tap datapath and SRAMs
  // ==========================================================================

  logic [63:0] memory_row [MODES];
  logic [31:0] tap_result [PRODUCTS];
  logic [23:0] tap_rounded [PRODUCTS];

  for (genvar tap = 0; tap < PRODUCTS; tap++) begin : g_tap
    tue_bank_tap u_tap (
      .clk           (clk),
      .error         (slot_error[tap / MODES]),
      .sample        (slot_sample[16*(tap % MODES) +: 16]),
      .memory_word   (memory_row[tap % MODES][32*(tap / MODES) +: 32]),
      .write_word    (read_word),
      .select_write  (select_write[tap]),
      .select_recent (select_recent[tap]),
      .select_older  (select_older[tap]),
      .select_memory (select_memory[tap]),
      .forward       (modify_forward[tap]),
      .leak          (modify_leak),
      .shift         (modify_shift),
      .result        (tap_result[tap]),
      .rounded       (tap_rounded[tap])
    );
  end

  for (genvar mode = 0; mode < MODES; mode++) begin : g_sram
    tue_sram_128x64 u_sram (
      .clk        (clk),
      .read_en    (slot_valid),
      .read_addr  (slot_row),
      .read_data  (memory_row[mode]),
      .write_en   (commit_mask[mode] | commit_mask[mode+MODES]),
      .write_addr (commit_row),
      .write_data ({tap_result[mode+MODES], tap_result[mode]}),
      .write_mask ({{32{commit_mask[mode+MODES]}}, {32{commit_mask[mode]}}})
    );
  end

  // ==========================================================================
  // Commit stage
  // ==========================================================================

  logic                  commit_returns;
  logic [1:0]            commit_code;
  logic [2:0]            commit_tap;
  logic [HALF_OUT_W-1:0] commit_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_mask    <= '0;
      commit_returns <= 1'b0;
    end else begin
      commit_mask    <= modify_mask;
      commit_returns <= modify_returns;
    end
  end

  always_ff @(posedge clk) begin
    commit_row  <= modify_row;
    commit_code <= modify_code;
    commit_tap  <= modify_tap;
  end

  always_comb begin
    for (int tap = 0; tap < PRODUCTS; tap++)
      commit_data[TAP_OUT_W*tap +: TAP_OUT_W] = tap_rounded[tap];
    if (commit_code == RET_RDATA)
      commit_data[31:0] = tap_result[commit_tap];
  end

  // ==========================================================================
  // Return register
  // ==========================================================================

  logic                  return_valid;
  logic [1:0]            return_code;
  logic [5:0]            return_bin;
  logic [HALF_OUT_W-1:0] return_data;

  always_ff @(posedge clk) begin
    if (rst)
      return_valid <= 1'b0;
    else
      return_valid <= commit_returns;
  end

  always_ff @(posedge clk) begin
    return_code <= commit_code;
    return_bin  <= commit_row[6:1];
    return_data <= commit_data;
  end

  assign ret_out[RET_VALID]               = return_valid;
  assign ret_out[RET_OP +: 2]             = return_code;
  assign ret_out[RET_BIN +: 6]            = return_bin;
  assign ret_out[RET_DATA +: HALF_OUT_W]  = return_data;

endmodule
