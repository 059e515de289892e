0,/"length": 3486,/s//"length": 3487,/
