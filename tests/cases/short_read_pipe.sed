s/logic \[31:0\] rd_pipe;/logic [19:0] rd_pipe;/
s/rd_pipe <= {rd_pipe\[30:0\], grant_rd};/rd_pipe <= {rd_pipe[18:0], grant_rd};/
