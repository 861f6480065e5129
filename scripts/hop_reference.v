// One verdict repeater, for the hop report's reference net.
module hop_reference (
  input  verdict_in,
  output verdict_out
);

  BUFx6f_ASAP7_75t_SL repeater (.A(verdict_in), .Y(verdict_out));

endmodule
