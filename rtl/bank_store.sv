// One store: four banks behind one port, which compute reads and fill writes take in turn.
module bank_store
  import cta_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic [BANK_COLUMNS-1:0]                   read_enable,
  input  logic [BANK_COLUMNS-1:0][ADDRESS_BITS-1:0] read_address,
  input  logic                                      read_spare,     // this cycle's read is not needed
  input  logic                                      read_spare_if_longer, // ... if the step that loads is longer
  input  logic                                      loading_longer, // the step that loads lasts two cycles or more
  input  logic                                      fill_request,
  input  logic [ADDRESS_BITS-1:0]                   fill_address,
  input  logic [WORD_BITS-1:0]                      fill_data,
  output logic                                      fill_grant,
  output logic [WORD_BITS-1:0]                      read_data
);

  logic [FILL_WAIT_BITS-1:0] wait_count;
  logic grant_if_single;
  logic grant_if_longer;

  // PORT ARBITRATION
  // A word taken just before reset is still written during reset, since the stores keep their contents.
  // loading_longer comes from the word on the activation macros' rd_out in this cycle, so it is the last term of the
  // grant. Each macro takes its pins' values for both outcomes from registered state, and loading_longer selects
  // between the two right ahead of the macro (late_select).
  assign grant_if_single = fill_request && (read_spare || wait_count == FILL_WAIT_BITS'(FILL_WAIT_LIMIT) || reset);
  assign grant_if_longer = fill_request && (read_spare || read_spare_if_longer
                                            || wait_count == FILL_WAIT_BITS'(FILL_WAIT_LIMIT) || reset);
  assign fill_grant = loading_longer ? grant_if_longer : grant_if_single;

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
    logic [ADDRESS_BITS+1:0] single_pins;
    logic [ADDRESS_BITS+1:0] longer_pins;
    logic chip_enable;
    logic write_enable;
    logic [ADDRESS_BITS-1:0] address;

    assign single_pins = {grant_if_single || read_enable[bank], grant_if_single,
                          grant_if_single ? fill_address : read_address[bank]};
    assign longer_pins = {grant_if_longer || read_enable[bank], grant_if_longer,
                          grant_if_longer ? fill_address : read_address[bank]};

    late_select #(.WIDTH(ADDRESS_BITS + 2)) u_pin_select (
      .select    (loading_longer),
      .when_low  (single_pins),
      .when_high (longer_pins),
      .selected  ({chip_enable, write_enable, address})
    );

    sram_256x64 u_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (fill_data[bank*BANK_BITS +: BANK_BITS]),
      .read_data    (read_data[bank*BANK_BITS +: BANK_BITS])
    );
  end

endmodule
