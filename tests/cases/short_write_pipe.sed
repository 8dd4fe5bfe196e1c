s/logic \[31:0\] wr_pipe;/logic [19:0] wr_pipe;/
s/wr_pipe <= {wr_pipe\[30:0\], grant_wr};/wr_pipe <= {wr_pipe[18:0], grant_wr};/
