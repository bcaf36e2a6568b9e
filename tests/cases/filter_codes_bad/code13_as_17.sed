s/^\( *\)4'd14: coefficient = COEF_19;/\14'd13: coefficient = COEF_17;\n&/
