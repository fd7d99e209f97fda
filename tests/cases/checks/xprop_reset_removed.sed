# Takes the reset out of every register of one module
s/if (!rst_n)/if (1'b0)/
