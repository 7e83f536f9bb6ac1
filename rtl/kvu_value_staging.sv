// Value staging: 32 values of four beats in two SRAMs, even beats in one and odd beats in the other
module kvu_value_staging (
  input  logic clk,

  // write port
  input  logic write,
  input  logic [4:0] write_slot,
  input  logic [1:0] write_beat,
  input  logic [255:0] write_data,

  // read port, data in the cycle after a granted read
  input  logic read,
  input  logic [4:0] read_slot,
  input  logic [1:0] read_beat,
  output logic read_grant,
  output logic [255:0] read_data
);

  logic [1:0] write_bank;
  logic [1:0] read_bank;
  logic [5:0] write_row;
  logic [5:0] read_row;
  logic [255:0] bank_data [2];
  logic read_odd;

  assign write_row = {write_slot, write_beat[1]};
  assign read_row = {read_slot, read_beat[1]};

  // A read yields only to a write of the same bank.
  assign read_grant = read && !(write && write_beat[0] == read_beat[0]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign write_bank[bank] = write && (write_beat[0] == bank[0]);
    assign read_bank[bank] = read_grant && (read_beat[0] == bank[0]);

    kvu_sram_wide u_sram (
      .clk       (clk),
      .enable    (write_bank[bank] || read_bank[bank]),
      .write     (write_bank[bank]),
      .address   (write_bank[bank] ? write_row : read_row),
      .write_data(write_data),
      .read_data (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_odd <= read_beat[0];
    end
  end

  assign read_data = read_odd ? bank_data[1] : bank_data[0];

endmodule
