# The slice's port buffer of deq_entry[45], a rank bit, made an inverter
/^ BUFx2_ASAP7_75t_L output[0-9]* (\.A(net[0-9]*),$/{
N
s/^ BUFx2_ASAP7_75t_L\( output[0-9]* (\.A(net[0-9]*),\n *\.Y(deq_entry\[45\]));\)$/ INVx2_ASAP7_75t_L\1/
}
