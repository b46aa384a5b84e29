# Register pins that metal revision 1 joined
u_ingress\/drop$_DFF_PP0_/D
