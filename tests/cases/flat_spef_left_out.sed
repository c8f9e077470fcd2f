0,/^\*D_NET/b
/^\*D_NET/,$d
