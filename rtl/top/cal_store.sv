// Tap store with registered port and read data
module cal_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_enable,
  input  logic        command_write,
  input  logic [7:0]  command_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] macro_data;

  // register the command at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
    end else begin
      port_enable <= command_enable;
      port_write <= command_write;
      port_address <= command_address;
    end
  end

  sram_1p_256x32 u_sram (
    .clk       (clk),
    .enable    (port_enable),
    .write     (port_write),
    .address   (port_address),
    .write_data(write_data),
    .read_data (macro_data)
  );

  // capture the macro output every cycle with nothing between; a read is used in the cycle after its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
