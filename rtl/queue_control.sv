// Queue control over a two-port SRAM
module queue_control #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    push_valid,
  input  logic [WIDTH-1:0]        push_data,

  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_data,
  input  logic                    pop,

  output logic                    empty,
  output logic                    empty_copy,
  output logic [7:0]              occupancy,

  output logic                    ram_read_enable,
  output logic [ADDRESS_BITS-1:0] ram_read_address,
  input  logic [WIDTH-1:0]        ram_read_data,
  output logic                    ram_write_enable,
  output logic [ADDRESS_BITS-1:0] ram_write_address,
  output logic [WIDTH-1:0]        ram_write_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS:0]   stored;
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic                    read_in_flight;
  logic [1:0]              buffer_count;
  logic [WIDTH-1:0]        buffer_data [2];
  logic [1:0]              buffer_after_pop;
  logic                    read_issue;
  logic [ADDRESS_BITS:0]   stored_after_push;
  logic [ADDRESS_BITS:0]   stored_after_both;
  logic                    empty_next;
  logic                    room_without_pop;
  logic                    room_with_pop;
  logic [1:0]              buffer_count_next;

  // Write every push
  assign ram_write_enable = push_valid;
  assign ram_write_address = write_pointer;
  assign ram_write_data = push_data;

  // Read ahead while the output buffer has room
  // The room is decided with and without a pop from registered counts, and
  // the late pop only selects, to keep the consumer out of the counter path.
  assign buffer_after_pop = buffer_count - {1'b0, pop};
  assign room_without_pop = ({1'b0, buffer_count} + {2'b00, read_in_flight}) < 3'd2;
  assign room_with_pop = ({1'b0, buffer_count} + {2'b00, read_in_flight}) < 3'd3;
  assign read_issue = (stored != '0) && (pop ? room_with_pop : room_without_pop);
  assign ram_read_enable = read_issue;
  assign ram_read_address = read_pointer;

  // Present the buffer head
  assign head_valid = (buffer_count != 2'd0);
  assign head_data = buffer_data[0];

  // Count as empty only with nothing stored, in flight or buffered
  assign stored_after_push = stored + {{ADDRESS_BITS{1'b0}}, push_valid};
  assign stored_after_both = stored_after_push - 1'b1;
  assign buffer_count_next = buffer_after_pop + {1'b0, read_in_flight};
  assign empty_next = !read_issue && (stored == '0) && !push_valid && (buffer_count_next == 2'd0);
  assign occupancy = 8'(stored) + 8'(read_in_flight) + 8'(buffer_count);

  // Track pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_in_flight <= 1'b0;
      buffer_count <= 2'd0;
      empty <= 1'b1;
      empty_copy <= 1'b1;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= read_issue ? stored_after_both : stored_after_push;
      read_in_flight <= read_issue;
      buffer_count <= buffer_count_next;
      empty <= empty_next;
      empty_copy <= empty_next;
    end
  end

  // Shift the buffer on a pop and load the arriving word behind it
  always_ff @(posedge clk) begin
    if (pop) begin
      buffer_data[0] <= buffer_data[1];
    end
    if (read_in_flight) begin
      if (buffer_after_pop == 2'd0) begin
        buffer_data[0] <= ram_read_data;
      end else begin
        buffer_data[1] <= ram_read_data;
      end
    end
  end

`ifndef SYNTHESIS
  // Start checking after the first reset, because flops start from any state
  logic checked;

  initial begin
    checked = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checked <= 1'b1;
    end
  end

  // Check the flow control of both sides
  always @(posedge clk) begin
    if (checked && rst_n === 1'b1) begin
      if (push_valid === 1'b1 && stored == DEPTH[ADDRESS_BITS:0]) begin
        $error("queue_control: push into a full queue");
      end
      if (pop === 1'b1 && buffer_count == 2'd0) begin
        $error("queue_control: pop from an empty buffer");
      end
    end
  end
`endif

endmodule
