/^u_slice3,/d
