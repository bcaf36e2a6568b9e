s/case (filter_k)$/case ({1'b1, filter_k[2:0]})/
