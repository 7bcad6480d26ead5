// Coefficient link master
module cal_link_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [7:0]  load_address,
  input  logic [15:0] load_data,
  output logic        free,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [7:0]  coef_addr,
  output logic [15:0] coef_data
);

  // accept a new word on the edge that moves the current one
  assign free = !coef_valid || coef_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_addr <= '0;
      coef_data <= '0;
    end else if (load) begin
      coef_valid <= 1'b1;
      coef_addr <= load_address;
      coef_data <= load_data;
    end else if (coef_ready) begin
      coef_valid <= 1'b0;
    end
  end

endmodule
