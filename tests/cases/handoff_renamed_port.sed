s/\<test_mode\>/test_mode_renamed/g
