// TAG stage: live bank and enable lookups, command slots and the SRAM accesses.
module prx_lane_tag (
  input  logic          clk_free,
  input  logic          clk_lane,
  input  logic          clock_on,       // the lane gate passes the next edge
  input  logic          rst,
  input  logic [1:0]    rst_table,      // copies of rst for the live and enable tables
  input  logic          test_scan_en,

  // word from IN
  input  logic          in_valid,
  input  logic [31:0]   in_data,
  input  logic [7:0]    in_path,

  // path command
  input  logic          cmd_valid,
  input  logic          cmd_write,
  input  logic [7:0]    cmd_path,
  input  logic [4:0]    cmd_wdata,
  output logic          cmd_accept,

  input  logic          lane_enable,
  input  logic          bist_active,
  input  logic          bist_clear,

  // newer words, for the forwarding matches of the next stage
  input  logic          word_valid,
  input  logic [7:0]    word_path,
  input  logic          ex_valid,
  input  logic [7:0]    ex_path,
  input  logic          wb_valid,
  input  logic [7:0]    wb_path,

  // write-back from WB
  input  logic          write_valid,
  input  logic [7:0]    write_path,

  // SRAM requests
  output logic          a_access,
  output logic          a_write,
  output logic [7:0]    a_addr,
  output logic          b_access,
  output logic          b_write,
  output logic [7:0]    b_addr,

  // TAG to RD
  output logic          rd_valid,
  output logic [7:0]    rd_path,
  output logic [31:0]   rd_data,
  output logic [3:0]    rd_bank,         // four copies of the live bank, each selects 32 bits
  output logic          rd_match_pre,    // a newer update of the path is in PRE when this one is in RD
  output logic          rd_match_ex,
  output logic          rd_match_wb,
  output logic          rd_match_recent,
  output logic          rd_command,
  output logic          rd_command_write,
  output logic [3:0]    rd_command_data,
  output logic          rd_enabled,
  output logic          slot_valid
);

  // COMMAND SLOT
  // The command is copied on the free clock, so nothing of it crosses the die on its way to the banks.
  logic slot_load;
  logic slot_clock;
  logic slot_write;
  logic [7:0] slot_path;
  logic [4:0] slot_wdata;
  logic command_go;
  assign slot_load = cmd_valid & ~cmd_accept & ~slot_valid;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      slot_valid <= 1'b0;
      cmd_accept <= 1'b0;
    end else begin
      slot_valid <= slot_load | (slot_valid & ~command_go);
      cmd_accept <= cmd_valid & (cmd_accept | slot_load);
    end
  end

  prx_clock_gate u_slot_gate (
    .clk(clk_free),
    .enable(slot_load),
    .test_enable(test_scan_en),
    .gated_clk(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_write <= cmd_write;
    slot_path <= cmd_path;
    slot_wdata <= cmd_wdata;
  end

  // LOOKUP
  logic [7:0] path;
  logic table_bank;
  logic live_bank;
  logic path_enabled;
  logic flip_valid;
  logic [7:0] flip_path;
  logic flip_bank;
  assign path = in_valid ? in_path : slot_path;

  // The live bit of the last write reaches the table one edge late, so it is compared here.
  assign live_bank = (flip_valid && flip_path == path) ? flip_bank : table_bank;

  // SLOT
  logic word_go;
  logic read;
  assign word_go = in_valid & path_enabled & lane_enable & ~bist_active & ~rst;
  assign command_go = ~in_valid & slot_valid & clock_on & ~bist_active & ~rst;
  assign read = word_go | command_go;

  // SRAM ACCESSES
  // The update goes to the bank that is not read, and to bank A when nothing is read.
  logic write;
  logic write_bank;
  assign write = write_valid & ~bist_active & ~rst;
  assign write_bank = read & ~live_bank;

  always_comb begin
    a_access = (read & ~live_bank) | (write & ~write_bank);
    a_write = write & ~write_bank;
    a_addr = (read & ~live_bank) ? path : write_path;
    b_access = (read & live_bank) | (write & write_bank);
    b_write = write & write_bank;
    b_addr = (read & live_bank) ? path : write_path;
  end

  // BANK ACCESS CHECKS
  // A bank is enabled only for the live copy of a word or command here, or for the update from WB.
  always_ff @(posedge clk_free) begin
    if (!rst) begin
      assert (!a_access || ((in_valid || slot_valid) && !live_bank && a_addr == path)
                        || (write_valid && a_write && a_addr == write_path));
      assert (!b_access || ((in_valid || slot_valid) && live_bank && b_addr == path)
                        || (write_valid && b_write && b_addr == write_path));
      assert (!(a_write || b_write) || write_valid);
      assert (!(a_access || b_access) || !bist_active);
    end
  end

  // TABLES
  // The write into the live table waits a cycle to keep the lookup off the table's inputs.
  logic flip_clock;
  prx_clock_gate u_flip_gate (
    .clk(clk_lane),
    .enable(write),
    .test_enable(test_scan_en),
    .gated_clk(flip_clock)
  );

  always_ff @(posedge clk_lane) begin
    if (rst || bist_clear) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= write;
    end
  end

  always_ff @(posedge flip_clock) begin
    flip_path <= write_path;
    flip_bank <= write_bank;
  end

  prx_lane_table u_live (
    .clk(clk_lane),
    .rst(rst_table[0]),
    .test_scan_en(test_scan_en),
    .clear(bist_clear),
    .write(flip_valid),
    .write_index(flip_path),
    .write_value(flip_bank),
    .read_index(path),
    .read_value(table_bank)
  );

  prx_lane_table u_enable (
    .clk(clk_lane),
    .rst(rst_table[1]),
    .test_scan_en(test_scan_en),
    .clear(bist_clear),
    .write(command_go & slot_write),
    .write_index(slot_path),
    .write_value(slot_wdata[4]),
    .read_index(path),
    .read_value(path_enabled)
  );

  // TAG TO RD
  logic data_clock;
  prx_clock_gate u_data_gate (
    .clk(clk_free),
    .enable(in_valid | command_go),
    .test_enable(test_scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge clk_free) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read;
    end
  end

  always_ff @(posedge data_clock) begin
    rd_path <= path;
    rd_data <= in_data;
    rd_bank <= {4{live_bank}};
    rd_match_pre <= rd_valid && rd_path == path;
    rd_match_ex <= word_valid && word_path == path;
    rd_match_wb <= ex_valid && ex_path == path;
    rd_match_recent <= wb_valid && wb_path == path;
    rd_command <= ~in_valid;
    rd_command_write <= slot_write;
    rd_command_data <= slot_wdata[3:0];
    rd_enabled <= path_enabled;
  end

endmodule
