# The return registers load in every cycle, so between beats they take the empty AND-OR of the banks
/u_gate (/,/);/s/(beat)/(1'b1)/
