`timescale 1ns/1fs

module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Only the 18-bit true dual-port form and the 36-bit pseudo dual-port form, both without
  // output registers and with an asynchronous output reset, are modelled. These are the
  // forms synth_ecp5 gives the image.
  localparam bit WIDE = DATA_WIDTH_A == 36;

  initial begin
    if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $fatal(1, "%m: only DATA_WIDTH 18 and 36 are modelled");
    if (WIDE && |INITVAL) $fatal(1, "%m: initial contents are not modelled at DATA_WIDTH 36");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "%m: only REGMODE NOREG is modelled");
    if (RESETMODE != "ASYNC") $fatal(1, "%m: only RESETMODE ASYNC is modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB") $fatal(1, "%m: inverted clocks are not modelled");
  end

  function automatic logic [2:0] chip_select(input logic [39:0] decode);
    return {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  localparam logic [2:0] SELECT_A = chip_select(CSDECODE_A);
  localparam logic [2:0] SELECT_B = chip_select(CSDECODE_B);

  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // ports as vectors
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire selected_a = {CSA2, CSA1, CSA0} == SELECT_A;
  wire selected_b = {CSB2, CSB1, CSB0} == SELECT_B;

  reg [17:0] data_out_a;
  reg [17:0] data_out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  initial begin
    data_out_a = '0;
    data_out_b = '0;
  end

  if (!WIDE) begin : narrow
    reg [17:0] memory [1024];

    // each INITVAL word holds 16 entries of 20 bits, of which the low 18 are used
    initial for (int word = 0; word < 1024; word++) memory[word] = INITVAL[word * 20 +: 18];

    // AD13..AD4 address the word and AD1..AD0 enable the two 9-bit halves of a write
    function automatic logic [17:0] merged(input logic [17:0] old, input logic [17:0] data, input logic [1:0] enables);
      return {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
    endfunction

    // port A
    always @(posedge CLKA or posedge RSTA)
      if (RSTA) begin
        data_out_a <= '0;
      end else if (CEA && selected_a) begin
        if (WEA) begin
          memory[address_a[13:4]] <= merged(memory[address_a[13:4]], data_in_a, address_a[1:0]);
          if (WRITEMODE_A == "READBEFOREWRITE") data_out_a <= memory[address_a[13:4]];
          else if (WRITEMODE_A == "WRITETHROUGH") data_out_a <= merged(memory[address_a[13:4]], data_in_a, address_a[1:0]);
        end else begin
          data_out_a <= memory[address_a[13:4]];
        end
      end

    // port B
    always @(posedge CLKB or posedge RSTB)
      if (RSTB) begin
        data_out_b <= '0;
      end else if (CEB && selected_b) begin
        if (WEB) begin
          memory[address_b[13:4]] <= merged(memory[address_b[13:4]], data_in_b, address_b[1:0]);
          if (WRITEMODE_B == "READBEFOREWRITE") data_out_b <= memory[address_b[13:4]];
          else if (WRITEMODE_B == "WRITETHROUGH") data_out_b <= merged(memory[address_b[13:4]], data_in_b, address_b[1:0]);
        end else begin
          data_out_b <= memory[address_b[13:4]];
        end
      end
  end else begin : wide
    // Port A writes and port B reads. DIA and DOA carry bits 17..0, DIB and DOB bits 35..18,
    // AD13..AD5 address the word and ADA3..ADA0 enable its four 9-bit bytes.
    reg [35:0] memory [512];

    initial for (int word = 0; word < 512; word++) memory[word] = '0;

    function automatic logic [35:0] merged(input logic [35:0] old, input logic [35:0] data, input logic [3:0] enables);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (enables[byte_index]) old[byte_index * 9 +: 9] = data[byte_index * 9 +: 9];
      return old;
    endfunction

    always @(posedge CLKA)
      if (CEA && selected_a && WEA)
        memory[address_a[13:5]] <= merged(memory[address_a[13:5]], {data_in_b, data_in_a}, address_a[3:0]);

    always @(posedge CLKB or posedge RSTB)
      if (RSTB) {data_out_b, data_out_a} <= '0;
      else if (CEB && selected_b) {data_out_b, data_out_a} <= memory[address_b[13:5]];
  end

endmodule
