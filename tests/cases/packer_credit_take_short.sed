s/(promised > head_need) ? promised - head_need : 10'd0/(promised > head_need) ? promised - (head_need - 10'd1) : 10'd0/
