// Whitebeam-RBF chip top

module whitebeam #(
  parameter int MULTIPLIERS = 16
) (
  input  logic        adc_clk,
  input  logic        adc_frame,
  input  logic [47:0] adc_data,
  input  logic        cmd_clk,
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_data,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        test_bist_en,
  output logic        out_clk,
  output logic        out_valid,
  output logic [9:0]  out_data,
  output logic        test_bist_done
);

  logic              adc_clk_in;
  logic              adc_frame_in;
  logic [47:0]       adc_data_in;
  logic              cmd_clk_in;
  logic              cmd_valid_in;
  logic [7:0]        cmd_data_in;
  logic              core_clk_in;
  logic              rst_n_in;
  logic              test_mode_in;
  logic              scan_enable;
  logic              bist_mode;

  logic              core_rst_n;
  logic              adc_rst_n;
  logic              cmd_rst_n;

  logic              set_valid;
  logic [7:0][23:0]  set_words;
  logic              adc_clk_inverted;
  logic              echo_write_clk;
  logic              echo_write_enable;
  logic [8:0]        echo_write_address;
  logic [7:0][31:0]  echo_write_data;
  logic [15:0]       pointer_gray;
  logic [15:0]       sets_written;

  logic              core_ready;
  logic              command_push;
  logic [1:0]        command_push_type;
  logic [42:0]       command_push_payload;
  logic              command_available;
  logic [1:0]        command_type;
  logic [42:0]       command_payload;
  logic              command_take;

  logic [7:0][8:0]   echo_read_address;
  logic [7:0]        echo_read_enable;
  logic [7:0][31:0]  echo_read_data;
  logic [3:0][8:0]   table_address;
  logic [3:0][31:0]  table_write_data;
  logic [3:0]        table_enable;
  logic [3:0]        table_write;
  logic [3:0][31:0]  table_read_data;

  logic [8:0]        bist_address;
  logic [31:0]       bist_data;
  logic [1:0]        bist_group_write;
  logic [1:0]        bist_group_read;
  logic              bist_done;
  logic              core_bist_done;
  logic [11:0]       bist_fail;

  logic              core_out_clk;
  logic              core_out_valid;
  logic [9:0]        core_out_data;
  logic [9:0]        pad_out_data;

  // The chain heads have no reader until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]        scan_chain_head;
  /* verilator lint_on UNUSEDSIGNAL */

  // Input pads
  wb_pad_input u_pad_adc_clk (
    .pad      (adc_clk),
    .core_data(adc_clk_in)
  );

  wb_pad_input u_pad_adc_frame (
    .pad      (adc_frame),
    .core_data(adc_frame_in)
  );

  for (genvar k = 0; k < 48; k++) begin : g_adc_data
    wb_pad_input u_pad_adc_data (
      .pad      (adc_data[k]),
      .core_data(adc_data_in[k])
    );
  end

  wb_pad_input u_pad_cmd_clk (
    .pad      (cmd_clk),
    .core_data(cmd_clk_in)
  );

  wb_pad_input u_pad_cmd_valid (
    .pad      (cmd_valid),
    .core_data(cmd_valid_in)
  );

  for (genvar k = 0; k < 8; k++) begin : g_cmd_data
    wb_pad_input u_pad_cmd_data (
      .pad      (cmd_data[k]),
      .core_data(cmd_data_in[k])
    );
  end

  wb_pad_input u_pad_core_clk (
    .pad      (core_clk),
    .core_data(core_clk_in)
  );

  wb_pad_input u_pad_rst_n (
    .pad      (rst_n),
    .core_data(rst_n_in)
  );

  wb_pad_input u_pad_test_mode (
    .pad      (test_mode),
    .core_data(test_mode_in)
  );

  wb_pad_input u_pad_test_scan_en (
    .pad      (test_scan_en),
    .core_data(scan_enable)
  );

  wb_pad_input u_pad_test_bist_en (
    .pad      (test_bist_en),
    .core_data(bist_mode)
  );

  // Output pads
  wb_pad_output u_pad_out_clk (
    .core_data(core_out_clk),
    .pad      (out_clk)
  );

  wb_pad_output u_pad_out_valid (
    .core_data(core_out_valid),
    .pad      (out_valid)
  );

  for (genvar k = 0; k < 10; k++) begin : g_out_data
    wb_pad_output u_pad_out_data (
      .core_data(pad_out_data[k]),
      .pad      (out_data[k])
    );
  end

  wb_pad_output u_pad_test_bist_done (
    .core_data(core_bist_done),
    .pad      (test_bist_done)
  );

  // Supply pads
  (* keep *)
  wb_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_west ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_west ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_south ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_south ();

  (* keep *)
  wb_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_south ();

  (* keep *)
  wb_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_south ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_north ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_north ();

  (* keep *)
  wb_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_north ();

  (* keep *)
  wb_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_north ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_east_0 ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_east_1 ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vdd")
  ) u_pad_vdd_east_2 ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_east_0 ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_east_1 ();

  (* keep *)
  wb_pad_supply #(
    .KIND("vss")
  ) u_pad_vss_east_2 ();

  (* keep *)
  wb_pad_supply #(
    .KIND("iovdd")
  ) u_pad_iovdd_east ();

  (* keep *)
  wb_pad_supply #(
    .KIND("iovss")
  ) u_pad_iovss_east ();

  // Reset synchronizers
  wb_reset_sync u_core_reset_sync (
    .clk      (core_clk_in),
    .rst_n    (rst_n_in),
    .test_mode(test_mode_in),
    .rst_n_out(core_rst_n)
  );

  wb_reset_sync u_adc_reset_sync (
    .clk      (adc_clk_in),
    .rst_n    (rst_n_in),
    .test_mode(test_mode_in),
    .rst_n_out(adc_rst_n)
  );

  wb_reset_sync u_cmd_reset_sync (
    .clk      (cmd_clk_in),
    .rst_n    (rst_n_in),
    .test_mode(test_mode_in),
    .rst_n_out(cmd_rst_n)
  );

  // ADC capture and echo writer
  wb_adc_capture u_adc_capture (
    .clk        (adc_clk_in),
    .rst_n      (adc_rst_n),
    .scan_enable(scan_enable),
    .bist_mode  (bist_mode),
    .adc_frame  (adc_frame_in),
    .adc_data   (adc_data_in),
    .set_valid  (set_valid),
    .set_words  (set_words)
  );

  wb_echo_writer u_echo_writer (
    .clk          (adc_clk_in),
    .rst_n        (adc_rst_n),
    .set_valid    (set_valid),
    .set_words    (set_words),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data),
    .pointer_gray (pointer_gray)
  );

  wb_set_pointer_sync u_set_pointer_sync (
    .clk         (core_clk_in),
    .rst_n       (core_rst_n),
    .pointer_gray(pointer_gray),
    .sets_written(sets_written)
  );

  // Command port
  wb_command_parser u_command_parser (
    .clk         (cmd_clk_in),
    .rst_n       (cmd_rst_n),
    .scan_enable (scan_enable),
    .bist_mode   (bist_mode),
    .core_ready  (core_ready),
    .cmd_valid   (cmd_valid_in),
    .cmd_data    (cmd_data_in),
    .push        (command_push),
    .push_type   (command_push_type),
    .push_payload(command_push_payload)
  );

  wb_command_fifo u_command_fifo (
    .scan_enable  (scan_enable),
    .write_clk    (cmd_clk_in),
    .write_rst_n  (cmd_rst_n),
    .write_enable (command_push),
    .write_type   (command_push_type),
    .write_payload(command_push_payload),
    .core_ready   (core_ready),
    .read_clk     (core_clk_in),
    .read_rst_n   (core_rst_n),
    .available    (command_available),
    .read_type    (command_type),
    .read_payload (command_payload),
    .take         (command_take)
  );

  // Beamformer core
  wb_core #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_core (
    .clk              (core_clk_in),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode_in),
    .scan_enable      (scan_enable),
    .bist_mode        (bist_mode),
    .sets_written     (sets_written),
    .command_available(command_available),
    .command_type     (command_type),
    .command_payload  (command_payload),
    .command_take     (command_take),
    .echo_read_address(echo_read_address),
    .echo_read_enable (echo_read_enable),
    .echo_read_data   (echo_read_data),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_read_data  (table_read_data),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .out_clk          (core_out_clk),
    .out_valid        (core_out_valid),
    .out_data         (core_out_data),
    .out_bist_done    (core_bist_done)
  );

  // Memory self-test
  wb_bist u_bist (
    .clk            (core_clk_in),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .bist_mode      (bist_mode),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .group_write    (bist_group_write),
    .group_read     (bist_group_read),
    .echo_read_data (echo_read_data),
    .table_read_data(table_read_data),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  // Echo SRAMs
  // Port A writes on the falling edge of adc_clk, half a cycle after the
  // rising-edge registers that drive it, because the SRAM's hold time at the
  // fast corner is longer than those registers' clock-to-output and shortest
  // route. During the self-test port A takes core_clk so that its writes are
  // timed with the reads on port B.
  wb_clock_inverter u_echo_write_inverter (
    .clk_in (adc_clk_in),
    .clk_out(adc_clk_inverted)
  );

  wb_clock_mux u_echo_clock_mux (
    .clk0   (adc_clk_inverted),
    .clk1   (core_clk_in),
    .select (bist_mode),
    .clk_out(echo_write_clk)
  );

  wb_echo_memory u_echo_0 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[0]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[0]),
    .read_address (echo_read_address[0]),
    .read_data    (echo_read_data[0]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[0]),
    .bist_read    (bist_group_read[0]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  wb_echo_memory u_echo_1 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[1]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[1]),
    .read_address (echo_read_address[1]),
    .read_data    (echo_read_data[1]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[1]),
    .bist_read    (bist_group_read[1]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  wb_echo_memory u_echo_2 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[2]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[2]),
    .read_address (echo_read_address[2]),
    .read_data    (echo_read_data[2]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[0]),
    .bist_read    (bist_group_read[0]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  wb_echo_memory u_echo_3 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[3]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[3]),
    .read_address (echo_read_address[3]),
    .read_data    (echo_read_data[3]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[1]),
    .bist_read    (bist_group_read[1]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  wb_echo_memory u_echo_4 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[4]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[4]),
    .read_address (echo_read_address[4]),
    .read_data    (echo_read_data[4]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[0]),
    .bist_read    (bist_group_read[0]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  wb_echo_memory u_echo_5 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[5]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[5]),
    .read_address (echo_read_address[5]),
    .read_data    (echo_read_data[5]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[1]),
    .bist_read    (bist_group_read[1]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  wb_echo_memory u_echo_6 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[6]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[6]),
    .read_address (echo_read_address[6]),
    .read_data    (echo_read_data[6]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[0]),
    .bist_read    (bist_group_read[0]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  wb_echo_memory u_echo_7 (
    .write_clk    (echo_write_clk),
    .write_enable (echo_write_enable),
    .write_address(echo_write_address),
    .write_data   (echo_write_data[7]),
    .read_clk     (core_clk_in),
    .read_enable  (echo_read_enable[7]),
    .read_address (echo_read_address[7]),
    .read_data    (echo_read_data[7]),
    .bist_enable  (bist_mode),
    .bist_write   (bist_group_write[1]),
    .bist_read    (bist_group_read[1]),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  // Table SRAMs
  wb_table_memory u_table_0 (
    .clk         (core_clk_in),
    .enable      (table_enable[0]),
    .write       (table_write[0]),
    .address     (table_address[0]),
    .write_data  (table_write_data[0]),
    .read_data   (table_read_data[0]),
    .bist_enable (bist_mode),
    .bist_write  (bist_group_write[0]),
    .bist_read   (bist_group_read[0]),
    .bist_address(bist_address),
    .bist_data   (bist_data)
  );

  wb_table_memory u_table_1 (
    .clk         (core_clk_in),
    .enable      (table_enable[1]),
    .write       (table_write[1]),
    .address     (table_address[1]),
    .write_data  (table_write_data[1]),
    .read_data   (table_read_data[1]),
    .bist_enable (bist_mode),
    .bist_write  (bist_group_write[1]),
    .bist_read   (bist_group_read[1]),
    .bist_address(bist_address),
    .bist_data   (bist_data)
  );

  wb_table_memory u_table_2 (
    .clk         (core_clk_in),
    .enable      (table_enable[2]),
    .write       (table_write[2]),
    .address     (table_address[2]),
    .write_data  (table_write_data[2]),
    .read_data   (table_read_data[2]),
    .bist_enable (bist_mode),
    .bist_write  (bist_group_write[0]),
    .bist_read   (bist_group_read[0]),
    .bist_address(bist_address),
    .bist_data   (bist_data)
  );

  wb_table_memory u_table_3 (
    .clk         (core_clk_in),
    .enable      (table_enable[3]),
    .write       (table_write[3]),
    .address     (table_address[3]),
    .write_data  (table_write_data[3]),
    .read_data   (table_read_data[3]),
    .bist_enable (bist_mode),
    .bist_write  (bist_group_write[1]),
    .bist_read   (bist_group_read[1]),
    .bist_address(bist_address),
    .bist_data   (bist_data)
  );

  // Scan inputs
  (* keep *)
  wb_scan_tap u_scan_in_0 (
    .pad_data (adc_data_in[0]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[0])
  );

  (* keep *)
  wb_scan_tap u_scan_in_1 (
    .pad_data (adc_data_in[1]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[1])
  );

  (* keep *)
  wb_scan_tap u_scan_in_2 (
    .pad_data (adc_data_in[2]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[2])
  );

  (* keep *)
  wb_scan_tap u_scan_in_3 (
    .pad_data (adc_data_in[3]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[3])
  );

  (* keep *)
  wb_scan_tap u_scan_in_4 (
    .pad_data (adc_data_in[4]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[4])
  );

  (* keep *)
  wb_scan_tap u_scan_in_5 (
    .pad_data (adc_data_in[5]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[5])
  );

  (* keep *)
  wb_scan_tap u_scan_in_6 (
    .pad_data (adc_data_in[6]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[6])
  );

  (* keep *)
  wb_scan_tap u_scan_in_7 (
    .pad_data (adc_data_in[7]),
    .test_mode(test_mode_in),
    .scan_data(scan_chain_head[7])
  );

  // Scan outputs
  // Input A1 is tied low until the stitcher moves it to the chain tail.
  (* keep *)
  wb_scan_mux u_scan_out_0 (
    .functional_data(core_out_data[0]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[0])
  );

  (* keep *)
  wb_scan_mux u_scan_out_1 (
    .functional_data(core_out_data[1]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[1])
  );

  (* keep *)
  wb_scan_mux u_scan_out_2 (
    .functional_data(core_out_data[2]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[2])
  );

  (* keep *)
  wb_scan_mux u_scan_out_3 (
    .functional_data(core_out_data[3]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[3])
  );

  (* keep *)
  wb_scan_mux u_scan_out_4 (
    .functional_data(core_out_data[4]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[4])
  );

  (* keep *)
  wb_scan_mux u_scan_out_5 (
    .functional_data(core_out_data[5]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[5])
  );

  (* keep *)
  wb_scan_mux u_scan_out_6 (
    .functional_data(core_out_data[6]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[6])
  );

  (* keep *)
  wb_scan_mux u_scan_out_7 (
    .functional_data(core_out_data[7]),
    .chain_tail     (1'b0),
    .test_mode      (test_mode_in),
    .pad_data       (pad_out_data[7])
  );

  assign pad_out_data[9:8] = core_out_data[9:8];

endmodule
