+test=reset_short
