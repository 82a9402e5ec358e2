// Output queue of four words and the pkt_ registers behind it.
module prx_lane_queue
  import prx_pkg::*;
  import prx_lane_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_scan_en,

  input  logic          push_a,
  input  logic          push_b,
  input  queue_entry_t  entry_a,
  input  queue_entry_t  entry_b,

  output logic [2:0]    count,
  output logic          nonempty,

  output logic          pkt_valid,
  output logic [31:0]   pkt_data,
  output logic [7:0]    pkt_path,
  output logic          pkt_sop,
  output logic          pkt_eop,
  output logic [2:0]    pkt_bytes,
  output logic [2:0]    pkt_status
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  queue_entry_t entries [DEPTH];


  // A single word of slot B takes the first free entry.
  logic push_first;
  logic push_second;
  queue_entry_t first;
  assign push_first = push_a | push_b;
  assign push_second = push_a & push_b;
  assign first = push_a ? entry_a : entry_b;

  // POINTERS
  logic [2:0] pushes;
  assign pushes = {2'b0, push_first} + {2'b0, push_second};

  // The count is kept with a register of its own for nonempty, which lane_wake and the pops read.
  logic [2:0] count_next;
  assign count_next = count - {2'b0, nonempty} + pushes;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {1'b0, nonempty};
      write_pointer <= write_pointer + pushes[1:0];
      count <= count_next;
      nonempty <= count_next != 3'd0;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic write_first;
    logic write_second;
    logic entry_clock;
    queue_entry_t value;
    assign write_first = push_first && write_pointer == 2'(index);
    assign write_second = push_second && write_pointer + 2'd1 == 2'(index);

    prx_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_first | write_second),
      .test_enable(test_scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (write_first) begin
        value <= first;
      end else begin
        value <= entry_b;
      end
    end

    assign entries[index] = value;
  end

  // OUTPUT REGISTERS
  logic output_clock;
  queue_entry_t head;
  assign head = entries[read_pointer];

  prx_clock_gate u_output_gate (
    .clk(clk),
    .enable(nonempty | rst),
    .test_enable(test_scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= nonempty;
    end
  end

  always_ff @(posedge output_clock) begin
    if (rst) begin
      pkt_data <= '0;
      pkt_path <= '0;
      pkt_sop <= 1'b0;
      pkt_eop <= 1'b0;
      pkt_bytes <= '0;
      pkt_status <= '0;
    end else begin
      pkt_data <= head.data;
      pkt_path <= head.path;
      pkt_sop <= head.sop;
      pkt_eop <= head.eop;
      pkt_bytes <= head.bytes;
      pkt_status <= head.status;
    end
  end

  // The room check in EX keeps the queue within its four entries.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_next <= 3'(DEPTH));
      assert (nonempty == (count != 3'd0));
    end
  end

endmodule
