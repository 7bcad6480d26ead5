// Bin memory of one half
module chan_bin_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s0_read,
  input  logic               s0_write,
  input  logic               s0_update,
  input  logic [8:0]         s0_address,
  input  logic signed [16:0] s2_diff,
  output logic [31:0]        s2_read_data
);

  // stage 1
  logic        s1_write_q;
  logic        s1_update_q;
  logic [8:0]  s1_address_q;

  // stage 2
  logic        s2_write_q;
  logic        s2_update_q;
  logic [8:0]  s2_address_q;
  logic [31:0] s2_read_data_q;
  logic        s2_take_read_q;
  logic        s2_take_sum3_q;
  logic        s2_take_sum4_q;

  // updates written on the last two edges
  logic        s3_update_q;
  logic [8:0]  s3_address_q;
  logic [31:0] s3_sum_q;
  logic [31:0] s4_sum_q;

  logic        macro_read_enable;
  logic [8:0]  macro_read_address;
  logic [31:0] macro_read_data;
  logic        macro_write_enable;
  logic [8:0]  macro_write_address;
  logic        hit_distance1;
  logic        hit_distance2;
  logic [31:0] s2_base;
  logic [31:0] s2_sum;

  // read at the end of stage 0, write at the end of stage 2
  assign macro_read_enable = s0_read;
  assign macro_read_address = s0_address;
  assign macro_write_enable = s2_write_q;
  assign macro_write_address = s2_address_q;

  sram_2p_512x32 u_sram (
    .clk          (clk),
    .read_enable  (macro_read_enable),
    .read_address (macro_read_address),
    .read_data    (macro_read_data),
    .write_enable (macro_write_enable),
    .write_address(macro_write_address),
    .write_data   (s2_sum)
  );

  // Compare with the two updates ahead a cycle before the add. The update two
  // ahead was written on the edge of this read, which the macro does not
  // resolve, so its sum is taken as well. Distance 1 has priority.
  assign hit_distance1 = s1_update_q & s2_update_q & (s1_address_q == s2_address_q);
  assign hit_distance2 = s1_update_q & s3_update_q & (s1_address_q == s3_address_q);

  // Select the old value and add. Clear and drain operations select nothing
  // and add zero, so they write zero.
  assign s2_base = ({32{s2_take_read_q}} & s2_read_data_q)
                 | ({32{s2_take_sum3_q}} & s3_sum_q)
                 | ({32{s2_take_sum4_q}} & s4_sum_q);
  assign s2_sum = s2_base + {{15{s2_diff[16]}}, s2_diff};

  assign s2_read_data = s2_read_data_q;

  // pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_write_q     <= 1'b0;
      s1_update_q    <= 1'b0;
      s1_address_q   <= '0;
      s2_write_q     <= 1'b0;
      s2_update_q    <= 1'b0;
      s2_address_q   <= '0;
      s2_read_data_q <= '0;
      s2_take_read_q <= 1'b0;
      s2_take_sum3_q <= 1'b0;
      s2_take_sum4_q <= 1'b0;
      s3_update_q    <= 1'b0;
      s3_address_q   <= '0;
      s3_sum_q       <= '0;
      s4_sum_q       <= '0;
    end else begin
      s1_write_q     <= s0_write;
      s1_update_q    <= s0_update;
      s1_address_q   <= s0_address;
      s2_write_q     <= s1_write_q;
      s2_update_q    <= s1_update_q;
      s2_address_q   <= s1_address_q;
      s2_read_data_q <= macro_read_data;
      s2_take_read_q <= s1_update_q & ~hit_distance1 & ~hit_distance2;
      s2_take_sum3_q <= hit_distance1;
      s2_take_sum4_q <= hit_distance2 & ~hit_distance1;
      s3_update_q    <= s2_update_q;
      s3_address_q   <= s2_address_q;
      s3_sum_q       <= s2_sum;
      s4_sum_q       <= s3_sum_q;
    end
  end

  // read and write of one word on one edge
  always @(posedge clk) begin
    if (rst_n) begin
      a_read_write_same_edge : assert (!(macro_read_enable & macro_write_enable & (macro_read_address == macro_write_address))
                                       | (s0_update & s2_update_q))
        else $error("chan_bin_bank: read meets a write of word %0d outside the update bypass", macro_read_address);
    end
  end

  // drain read behind a pending update
  always @(posedge clk) begin
    if (rst_n) begin
      a_drain_read_after_updates : assert (!(macro_read_enable & ~s0_update & (s1_update_q | s2_update_q)))
        else $error("chan_bin_bank: drain read of word %0d while an update write is pending", macro_read_address);
    end
  end

endmodule
