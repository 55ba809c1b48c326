/^ *ICG[A-Za-z0-9_]* \\g_cmac\[0\]\.u_cmac\.u_gate\.u_icg /,/;$/d
