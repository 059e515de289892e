/^  PIN in_data\[32\]$/q
