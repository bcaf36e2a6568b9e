s/4'd12: coefficient = COEF_17;/4'd12: coefficient = COEF_0;/
