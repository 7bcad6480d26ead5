// Register ring master
module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam int REPLY_TIMEOUT = 400;

  int unsigned cycle;
  int unsigned frames;
  int unsigned words;
  int unsigned errors;
  logic [15:0] last_header;
  logic [15:0] last_data;
  int unsigned last_frame_cycle;
  int unsigned last_request_cycle;
  bit header_seen;
  logic [15:0] header_word;

  initial begin
    in_valid = 0;
    in_data = 16'h0000;
    cycle = 0;
    frames = 0;
    words = 0;
    errors = 0;
    last_header = 16'h0000;
    last_data = 16'h0000;
    last_frame_cycle = 0;
    last_request_cycle = 0;
    header_seen = 0;
    header_word = 16'h0000;
  end

  // Collect reply frames, sampled half a cycle after the edge
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      header_seen = 0;
    end else if (out_valid) begin
      words = words + 1;
      if (!header_seen) begin
        header_word = out_data;
        header_seen = 1;
      end else begin
        last_header = header_word;
        last_data = out_data;
        last_frame_cycle = cycle;
        frames = frames + 1;
        header_seen = 0;
      end
    end else if (header_seen) begin
      $display("[%0t] RING ERROR reply data word not on the edge after its header %h", $time, header_word);
      errors = errors + 1;
      header_seen = 0;
    end
  end

  // Send one frame from the next falling edge on
  task automatic send_frame(input logic [15:0] header, input logic [15:0] data);
    @(negedge clk);
    in_valid = 1;
    in_data = header;
    @(negedge clk);
    in_data = data;
    @(negedge clk);
    in_valid = 0;
    in_data = 16'h0000;
    last_request_cycle = cycle;
  endtask

  // Send two frames back to back
  task automatic send_frame_pair(input logic [15:0] header1, input logic [15:0] data1, input logic [15:0] header2,
                                 input logic [15:0] data2);
    @(negedge clk);
    in_valid = 1;
    in_data = header1;
    @(negedge clk);
    in_data = data1;
    @(negedge clk);
    in_data = header2;
    @(negedge clk);
    in_data = data2;
    @(negedge clk);
    in_valid = 0;
    in_data = 16'h0000;
  endtask

  // Wait for the next reply frame
  task automatic wait_reply(input int unsigned start_frames, input int timeout, output bit replied);
    replied = 0;
    for (int count = 0; count < timeout; count++) begin
      @(negedge clk);
      if (frames != start_frames) begin
        replied = 1;
        break;
      end
    end
  endtask

  // One access with a checked reply header
  task automatic access_raw(input logic [15:0] header, input logic [15:0] data, output logic [1:0] status,
                            output logic [15:0] value, output bit replied);
    int unsigned start_frames = frames;
    send_frame(header, data);
    wait_reply(start_frames, REPLY_TIMEOUT, replied);
    status = 2'd3;
    value = 16'h0000;
    if (replied) begin
      status = last_header[14:13];
      value = last_data;
      if (frames != start_frames + 1) begin
        $display("[%0t] RING ERROR %0d reply frames for one request %h", $time, frames - start_frames, header);
        errors = errors + 1;
      end
      if (last_header[15] != header[15] || last_header[12:10] != 3'b000 || last_header[9:0] != header[9:0]) begin
        $display("[%0t] RING ERROR reply header %h to request %h", $time, last_header, header);
        errors = errors + 1;
      end
      if ((status != 2'd0 || header[15]) && value != 16'h0000) begin
        $display("[%0t] RING ERROR reply data %h with status %0d to request %h", $time, value, status, header);
        errors = errors + 1;
      end
    end
  endtask

  task automatic access(input bit write, input logic [9:0] address, input logic [15:0] data, output logic [1:0] status,
                        output logic [15:0] value, output bit replied);
    access_raw({write, 5'b00000, address}, data, status, value, replied);
  endtask

endmodule
