module tile_bank_arbiter (
  input  wire [3:0]   unw_request,
  input  wire [3:0]   unw_write,
  input  wire [31:0]  unw_address,
  input  wire [511:0] unw_write_data,

  input  wire         read_request,
  input  wire [1:0]   read_bank,
  input  wire [7:0]   read_address,
  output wire         read_grant,

  input  wire         crop_request,
  input  wire [3:0]   crop_banks,
  input  wire [7:0]   crop_address_even,
  input  wire [7:0]   crop_address_odd,
  input  wire [127:0] crop_data,
  output wire         crop_grant,

  output wire [3:0]   bank_request,
  output wire [3:0]   bank_write,
  output wire [31:0]  bank_address,
  output wire [511:0] bank_write_data
);

  // the unwrapper always wins, then the readout, then the cropper
  wire [3:0] read_select = read_request ? (4'b0001 << read_bank) : 4'b0000;
  wire [3:0] read_taken = read_select & ~unw_request;

  assign read_grant = |read_taken;

  // both copies of a last column go out in the same cycle
  assign crop_grant = crop_request & ~|(crop_banks & (unw_request | read_select));

  wire [3:0] crop_taken = crop_grant ? crop_banks : 4'b0000;

  assign bank_request = unw_request | read_taken | crop_taken;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : port
      wire [7:0] crop_address = (bank % 2 == 1) ? crop_address_odd : crop_address_even;
      wire [7:0] own_address = read_select[bank] ? read_address : crop_address;

      assign bank_write[bank] = unw_request[bank] ? unw_write[bank] : ~read_select[bank];
      assign bank_address[8*bank+7:8*bank] = unw_request[bank] ? unw_address[8*bank+7:8*bank] : own_address;
      assign bank_write_data[128*bank+127:128*bank] = unw_request[bank] ? unw_write_data[128*bank+127:128*bank] : crop_data;
    end
  endgenerate

endmodule
