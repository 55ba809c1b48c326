/^module aec_shared /,/^endmodule/d
