// Simulation model only: behavioural 256x128 single-port SRAM macro for the project's own runs.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam logic [7:0] FAULT_ADDR = 8'h2A;
  localparam int FAULT_BIT = 5;

  logic [127:0] mem [256];
  logic [127:0] stuck_mask;
  longint enables;
  string fault_text;

  // FAULT OPTION
  // +sram_fault=<text> keeps one bit stuck at 1 in every instance whose path
  // contains the text, so a memory test must fail on it.
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_mask = '0;
    enables = 0;
    if ($value$plusargs("sram_fault=%s", fault_text) && fault_text.len() > 0 && contains($sformatf("%m"), fault_text)) begin
      stuck_mask[FAULT_BIT] = 1'b1;
      $display("SRAM_FAULT %m address %02h bit %0d stuck at 1", FAULT_ADDR, FAULT_BIT);
    end
  end

  // A write replaces the word. After any edge but a read the output turns to
  // the complement of its last value, so a reader that samples outside the
  // cycle after its read sees wrong data.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= addr_in == FAULT_ADDR ? mem[addr_in] | stuck_mask : mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

  // ENABLE COUNT
  always @(posedge clk) begin
    if (ce_in) begin
      enables <= enables + 1;
    end
  end

  final begin
    $display("SRAM_ENABLES %m %0d", enables);
  end

endmodule
