// One store: four banks behind one port, which compute reads and fill writes take in turn.
module bank_store
  import cta_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic [BANK_COLUMNS-1:0]                   read_enable,
  input  logic [BANK_COLUMNS-1:0][ADDRESS_BITS-1:0] read_address,
  input  logic                                      read_spare,     // this cycle's read is not needed
  input  logic                                      fill_request,
  input  logic [ADDRESS_BITS-1:0]                   fill_address,
  input  logic [WORD_BITS-1:0]                      fill_data,
  output logic                                      fill_grant,
  output logic [WORD_BITS-1:0]                      read_data
);

  logic [FILL_WAIT_BITS-1:0] wait_count;

  // PORT ARBITRATION
  // A word taken just before reset is still written during reset, since the stores keep their contents.
  assign fill_grant = fill_request && (read_spare || wait_count == FILL_WAIT_BITS'(FILL_WAIT_LIMIT) || reset);

  always_ff @(posedge clk) begin
    if (reset || !fill_request || fill_grant) begin
      wait_count <= '0;
    end
    else begin
      wait_count <= wait_count + FILL_WAIT_BITS'(1);
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANK_COLUMNS; bank++) begin : bank_column
    sram_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (fill_grant || read_enable[bank]),
      .write_enable (fill_grant),
      .address      (fill_grant ? fill_address : read_address[bank]),
      .write_data   (fill_data[bank*BANK_BITS +: BANK_BITS]),
      .read_data    (read_data[bank*BANK_BITS +: BANK_BITS])
    );
  end

endmodule
