// Supply pad wrapper

module wb_pad_supply #(
  parameter string KIND = "vdd"
) ();

  // Select the kit cell
  // The cells have only supply pins, which the layout flow connects, so
  // each one is kept by attribute.
  /* verilator lint_off PINMISSING */
  if (KIND == "vdd") begin : g_vdd
    (* keep *)
    sg13g2_IOPadVdd u_pad ();
  end else if (KIND == "vss") begin : g_vss
    (* keep *)
    sg13g2_IOPadVss u_pad ();
  end else if (KIND == "iovdd") begin : g_iovdd
    (* keep *)
    sg13g2_IOPadIOVdd u_pad ();
  end else begin : g_iovss
    (* keep *)
    sg13g2_IOPadIOVss u_pad ();
  end
  /* verilator lint_on PINMISSING */

endmodule
