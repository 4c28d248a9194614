/^u_tile5,/d
