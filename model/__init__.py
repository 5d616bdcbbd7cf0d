# Reference model of the ALU tile
