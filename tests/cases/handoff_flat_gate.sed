0,/^ AND2x2_ASAP7_75t_R \\u_slice3\//s// OR2x2_ASAP7_75t_R \\u_slice3\//
