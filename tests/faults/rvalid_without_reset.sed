# axi_rvalid loses its reset and keeps an unknown value until a read completes
/if (!rst_n) begin/,/end else begin/{
  /axi_rvalid <= 1'b0;/d
}
