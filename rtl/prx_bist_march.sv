// March C- memory test engine for the two context banks of a lane.
module prx_bist_march (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_enable,
  input  logic [127:0] a_read_data,
  input  logic [127:0] b_read_data,
  output logic         bist_active,
  output logic         bist_clear,
  output logic         bist_select,  // banks driven by the engine
  output logic         mem_access,
  output logic         mem_write,
  output logic [7:0]   mem_addr,
  output logic         mem_data,     // write value, or expected value of a read
  output logic         bist_done,
  output logic         bist_fail,
  output logic [1:0]   bist_map
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RUN,
    FLUSH,
    DONE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_LAST = 3'd7;
  localparam logic [2:0] FLUSH_LAST = 3'd2;

  state_t state;
  logic [2:0] element;
  logic [7:0] address;
  logic write_half;  // second operation of a read-write element
  logic [2:0] wait_count;
  logic check;
  logic check_value;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic next_down;
  logic op_write;
  logic op_last;
  logic address_last;

  // ELEMENT DECODE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // Writes put element[0] and reads expect its complement.
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign next_down = element == 3'd2 || element == 3'd3;
  assign op_write = element_reads ? write_half : 1'b1;
  assign op_last = !(element_reads && element_writes) || write_half;
  assign address_last = element_down ? address == 8'd0 : address == 8'd255;

  assign bist_active = bist_enable || state != IDLE;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      write_half <= 1'b0;
      wait_count <= 3'd0;
      bist_clear <= 1'b0;
      bist_select <= 1'b0;
      mem_access <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (!bist_enable) begin
      state <= IDLE;
      bist_clear <= 1'b0;
      bist_select <= 1'b0;
      mem_access <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= DRAIN;
          wait_count <= 3'd0;
        end

        // let words and commands in flight finish first
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == DRAIN_LAST) begin
            state <= RUN;
            bist_clear <= 1'b1;
            bist_select <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            write_half <= 1'b0;
          end
        end

        RUN: begin
          bist_clear <= 1'b0;
          mem_access <= 1'b1;
          mem_write <= op_write;
          mem_addr <= address;
          mem_data <= op_write ? element[0] : !element[0];
          if (!op_last) begin
            write_half <= 1'b1;
          end else begin
            write_half <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= FLUSH;
              wait_count <= 3'd0;
            end else begin
              element <= element + 3'd1;
              address <= next_down ? 8'd255 : 8'd0;
            end
          end
        end

        // last reads still to compare
        FLUSH: begin
          mem_access <= 1'b0;
          wait_count <= wait_count + 3'd1;
          if (wait_count == FLUSH_LAST) begin
            state <= DONE;
            bist_select <= 1'b0;
            bist_done <= 1'b1;
            bist_fail <= bist_map != 2'b00;
          end
        end

        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // COMPARE
  // Read data is valid only in the cycle after the macro's read edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= mem_access && !mem_write;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= mem_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_map <= 2'b00;
    end else if (state == DRAIN && wait_count == DRAIN_LAST && bist_enable) begin
      bist_map <= 2'b00;
    end else if (check) begin
      if (a_read_data != {128{check_value}}) begin
        bist_map[0] <= 1'b1;
      end
      if (b_read_data != {128{check_value}}) begin
        bist_map[1] <= 1'b1;
      end
    end
  end

endmodule
