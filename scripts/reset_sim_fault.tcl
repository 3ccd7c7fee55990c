# rx_cmpl_ready is cut from its driver and left floating.
set port [$block findBTerm rx_cmpl_ready]
$port disconnect
$port connect [odb::dbNet_create $block rx_cmpl_ready_floating]
puts "fault: rx_cmpl_ready left floating"
