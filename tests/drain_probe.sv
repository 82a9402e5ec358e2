// Top for the drain runs: the bench, and the cycles from each lane's last word to its gate's last edge.
`timescale 1ns / 1ps

module drain_probe;

  localparam int LANES = 8;
  localparam int LONGEST = 63;   // drains this long or longer share the last bin

  prx_tb bench ();

  int limit = 12;
  longint cycle = 0;

  longint words [LANES];
  int closings [LANES];
  int skipped [LANES];
  int unknown [LANES];
  int longest [LANES] = '{default: -1};
  longint longest_word [LANES];
  int spread [LANES][LONGEST+1];

  initial
    void'($value$plusargs("drain_limit=%d", limit));

  // Every process below runs on the rising edge and reads the values of the cycle that the edge ends,
  // because the design's registers take their new values only in the update region after it.
  always @(posedge bench.clk)
    cycle <= cycle + 1;

  // LANE WATCH
  // Cycle c ends at edge c + 1. A word of cycle c is taken by IN at edge c + 1 and reaches the enable
  // register at edge c + 2. The enable of cycle c is latched while the clock is low, so it decides whether
  // the gate passes edge c + 1, and the first cycle with the enable low after one with it high has the
  // number of the last edge that the gate passed. The drain is that number less the cycle of the word.
  for (genvar l = 0; l < LANES; l++) begin : gen_watch
    logic enable;
    logic word;
    logic reset;
    logic held;

    assign enable = bench.dut.gen_lane[l].lane_gate_enable;
    assign word = bench.lane_valid[l];
    assign reset = bench.dut.core_rst | bench.dut.gen_lane[l].u_lane.rst_local;

    // command, BIST, reset and scan shift, each of which keeps the gate open by itself
    assign held = reset | bench.dut.lane_request[l]
                | bench.dut.bist_enable | bench.dut.gen_lane[l].u_lane.bist_request
                | bench.dut.gen_lane[l].u_lane.bist_active
                | bench.dut.test_scan_en;

    logic enable_before = 1'b0;
    bit [1:0] words_before = '0;   // newest in bit 0
    bit [1:0] held_before = '0;
    bit pending = 0;
    bit disturbed = 0;
    longint last_word = 0;

    always @(posedge bench.clk) begin
      int drain;
      bit held_now;

      held_now = held !== 1'b0;
      if (word === 1'b1 && reset === 1'b0)
        words[l]++;
      if (!held_now && enable !== 1'b0 && enable !== 1'b1)
        unknown[l]++;

      // A word is charged two cycles late, when it can first reach the enable. A word in the closing cycle
      // or the one before has not reached it yet, so it reopens the gate and starts a drain of its own.
      if (words_before[1]) begin
        last_word = cycle - 2;
        pending = 1;
        disturbed = held_before[1] | held_before[0];
      end

      // CLOSING
      if (enable === 1'b0 && enable_before === 1'b1 && pending) begin
        if (disturbed) begin
          skipped[l]++;
        end else begin
          drain = int'(cycle - last_word);
          closings[l]++;
          spread[l][drain > LONGEST ? LONGEST : drain]++;
          if (drain > longest[l]) begin
            longest[l] = drain;
            longest_word[l] = last_word;
          end
        end
        pending = 0;
        disturbed = 0;
      end

      // A hold in the closing cycle counts for the next drain only, since that cycle's enable was
      // registered before it.
      if (held_now)
        disturbed = 1;

      words_before = {words_before[0], word === 1'b1};
      held_before = {held_before[0], held_now};
      enable_before = enable;
    end
  end

  // REPORT
  final begin
    int worst;
    bit failed;
    int total [LONGEST+1];
    string text;

    worst = -1;
    failed = 0;
    for (int d = 0; d <= LONGEST; d++)
      total[d] = 0;

    for (int l = 0; l < LANES; l++) begin
      if (closings[l] > 0)
        $display("DRAIN lane %0d closings %0d max %0d cycles from cycle %0d words %0d skipped %0d", l, closings[l],
                 longest[l], longest_word[l], words[l], skipped[l]);
      else
        $display("DRAIN lane %0d closings 0 max none words %0d skipped %0d", l, words[l], skipped[l]);

      // a lane that took words and was never seen to close has not been checked
      if (words[l] > 0 && closings[l] == 0) begin
        $display("DRAIN FAIL lane %0d: %0d words, and no closing after one outside a command, BIST or reset",
                 l, words[l]);
        failed = 1;
      end
      if (unknown[l] > 0) begin
        $display("DRAIN FAIL lane %0d: gate enable unknown in %0d cycles", l, unknown[l]);
        failed = 1;
      end
      if (longest[l] > worst)
        worst = longest[l];
      for (int d = 0; d <= LONGEST; d++)
        total[d] += spread[l][d];
    end

    text = "";
    for (int d = 0; d <= LONGEST; d++)
      if (total[d] > 0)
        text = {text, $sformatf(" %0d:%0d", d, total[d])};
    $display("DRAIN spread%s", text == "" ? " none" : text);

    if (worst < 0) begin
      $display("DRAIN max none");
      $display("DRAIN FAIL no closing measured on any lane");
      failed = 1;
    end else begin
      $display("DRAIN max %0d cycles", worst);
      if (worst > limit) begin
        $display("DRAIN FAIL max %0d cycles, over the limit of %0d", worst, limit);
        failed = 1;
      end
    end
    $display("DRAIN %s", failed ? "FAIL" : "PASS");
  end

endmodule
