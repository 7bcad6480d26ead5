// Bin link output buffer
module chan_drain_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  output logic        credit,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [31:0] bin_data,
  output logic        bin_last,
  output logic        last_taken
);

  // A word is issued three edges before it is stored and taken two edges
  // later at the earliest, so five places keep one word a cycle.
  localparam int DEPTH = 4;
  localparam logic [2:0] CAPACITY = 3'd5;

  logic [2:0]       outstanding_q;
  logic [2:0]       write_pointer_q;
  logic [2:0]       read_pointer_q;
  logic [31:0]      data_q [DEPTH];
  logic [DEPTH-1:0] last_q;
  logic             output_valid_q;
  logic [31:0]      output_data_q;
  logic             output_last_q;
  logic             last_taken_q;

  logic             taken;
  logic             stored;
  logic             load;

  // Use bin_ready only for the output register and counters, because it
  // arrives late in the cycle.
  assign taken = output_valid_q & bin_ready;
  assign stored = (write_pointer_q != read_pointer_q);
  assign load = stored & (taken | ~output_valid_q);
  assign credit = (outstanding_q < CAPACITY);

  // store the pushed word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      last_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        data_q[i] <= '0;
      end
    end else if (push) begin
      write_pointer_q <= write_pointer_q + 3'd1;
      last_q[write_pointer_q[1:0]] <= push_last;
      data_q[write_pointer_q[1:0]] <= push_data;
    end
  end

  // load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      output_valid_q <= 1'b0;
      output_data_q <= '0;
      output_last_q <= 1'b0;
    end else if (load) begin
      read_pointer_q <= read_pointer_q + 3'd1;
      output_valid_q <= 1'b1;
      output_data_q <= data_q[read_pointer_q[1:0]];
      output_last_q <= last_q[read_pointer_q[1:0]];
    end else if (taken) begin
      output_valid_q <= 1'b0;
    end
  end

  // count credit and mark the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      last_taken_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + 3'(issue) - 3'(taken);
      last_taken_q <= taken & output_last_q;
    end
  end

  assign bin_valid = output_valid_q;
  assign bin_data = output_data_q;
  assign bin_last = output_last_q;
  assign last_taken = last_taken_q;

  // room for a pushed word
  always @(posedge clk) begin
    if (rst_n) begin
      a_push_has_room : assert (!push | load | (write_pointer_q - read_pointer_q != 3'(DEPTH)))
        else $error("chan_drain_buffer: push into a full buffer");
    end
  end

  // credit bound
  always @(posedge clk) begin
    if (rst_n) begin
      a_credit_bound : assert (outstanding_q <= CAPACITY)
        else $error("chan_drain_buffer: %0d words outstanding", outstanding_q);
    end
  end

endmodule
