// Link banks and their arbitration

module link_banks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [1:0] write_direction,
  input  logic [7:0] write_address,
  input  logic [191:0] write_link,
  input  logic fetch_request,
  input  logic [1:0] fetch_direction,
  input  logic [7:0] fetch_address,
  output logic fetch_grant,
  input  logic service_request,
  input  logic [1:0] service_direction,
  input  logic [7:0] service_address,
  output logic service_grant,
  output logic [3:0][191:0] read_link
);

  logic [3:0] write_hit;
  logic [3:0] fetch_hit;
  logic [3:0] service_hit;

  // A link load takes its bank first, then the operand fetch, then the halo service.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      write_hit[d] = write_valid && write_direction == 2'(d);
      fetch_hit[d] = fetch_request && fetch_direction == 2'(d) && !write_hit[d];
      service_hit[d] = service_request && service_direction == 2'(d) && !write_hit[d] && !fetch_hit[d];
    end
    fetch_grant = |fetch_hit;
    service_grant = |service_hit;
  end

  for (genvar d = 0; d < 4; d++) begin : g_bank
    logic [7:0] address;

    assign address = write_hit[d] ? write_address : (fetch_hit[d] ? fetch_address : service_address);

    link_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .access(write_hit[d] || fetch_hit[d] || service_hit[d]),
      .write(write_hit[d]),
      .address(address),
      .write_link(write_link),
      .read_link(read_link[d])
    );
  end

endmodule
