s/4'd14: coefficient = COEF_19;/4'd14: coefficient = COEF_2;/
