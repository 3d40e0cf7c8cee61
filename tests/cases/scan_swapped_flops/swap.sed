# The second and third flops of the slice's first chain change places
3{h;d}
4G
