/^    pin("in_data\[32\]") {$/q
