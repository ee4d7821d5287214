# signal routing allowed up to M7
$block setMaxRoutingLayer 7
