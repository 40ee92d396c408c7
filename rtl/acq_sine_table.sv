// ---------------------------------------------------------------------------
// acq_sine_table.sv: 64-entry 8-bit sine and cosine lookup
// ---------------------------------------------------------------------------

module acq_sine_table (
  input  logic [5:0]        index,
  output logic signed [7:0] sine,
  output logic signed [7:0] cosine
);

  // round(127 sin(2 pi i / 64))
  function automatic logic signed [7:0] sine_entry(input logic [5:0] i);
    case (i)
      6'd0:    sine_entry = 8'sd0;
      6'd1:    sine_entry = 8'sd12;
      6'd2:    sine_entry = 8'sd25;
      6'd3:    sine_entry = 8'sd37;
      6'd4:    sine_entry = 8'sd49;
      6'd5:    sine_entry = 8'sd60;
      6'd6:    sine_entry = 8'sd71;
      6'd7:    sine_entry = 8'sd81;
      6'd8:    sine_entry = 8'sd90;
      6'd9:    sine_entry = 8'sd98;
      6'd10:   sine_entry = 8'sd106;
      6'd11:   sine_entry = 8'sd112;
      6'd12:   sine_entry = 8'sd117;
      6'd13:   sine_entry = 8'sd122;
      6'd14:   sine_entry = 8'sd125;
      6'd15:   sine_entry = 8'sd126;
      6'd16:   sine_entry = 8'sd127;
      6'd17:   sine_entry = 8'sd126;
      6'd18:   sine_entry = 8'sd125;
      6'd19:   sine_entry = 8'sd122;
      6'd20:   sine_entry = 8'sd117;
      6'd21:   sine_entry = 8'sd112;
      6'd22:   sine_entry = 8'sd106;
      6'd23:   sine_entry = 8'sd98;
      6'd24:   sine_entry = 8'sd90;
      6'd25:   sine_entry = 8'sd81;
      6'd26:   sine_entry = 8'sd71;
      6'd27:   sine_entry = 8'sd60;
      6'd28:   sine_entry = 8'sd49;
      6'd29:   sine_entry = 8'sd37;
      6'd30:   sine_entry = 8'sd25;
      6'd31:   sine_entry = 8'sd12;
      6'd32:   sine_entry = 8'sd0;
      6'd33:   sine_entry = -8'sd12;
      6'd34:   sine_entry = -8'sd25;
      6'd35:   sine_entry = -8'sd37;
      6'd36:   sine_entry = -8'sd49;
      6'd37:   sine_entry = -8'sd60;
      6'd38:   sine_entry = -8'sd71;
      6'd39:   sine_entry = -8'sd81;
      6'd40:   sine_entry = -8'sd90;
      6'd41:   sine_entry = -8'sd98;
      6'd42:   sine_entry = -8'sd106;
      6'd43:   sine_entry = -8'sd112;
      6'd44:   sine_entry = -8'sd117;
      6'd45:   sine_entry = -8'sd122;
      6'd46:   sine_entry = -8'sd125;
      6'd47:   sine_entry = -8'sd126;
      6'd48:   sine_entry = -8'sd127;
      6'd49:   sine_entry = -8'sd126;
      6'd50:   sine_entry = -8'sd125;
      6'd51:   sine_entry = -8'sd122;
      6'd52:   sine_entry = -8'sd117;
      6'd53:   sine_entry = -8'sd112;
      6'd54:   sine_entry = -8'sd106;
      6'd55:   sine_entry = -8'sd98;
      6'd56:   sine_entry = -8'sd90;
      6'd57:   sine_entry = -8'sd81;
      6'd58:   sine_entry = -8'sd71;
      6'd59:   sine_entry = -8'sd60;
      6'd60:   sine_entry = -8'sd49;
      6'd61:   sine_entry = -8'sd37;
      6'd62:   sine_entry = -8'sd25;
      default: sine_entry = -8'sd12;
    endcase
  endfunction

  assign sine = sine_entry(index);
  assign cosine = sine_entry(index + 6'd16);

endmodule
