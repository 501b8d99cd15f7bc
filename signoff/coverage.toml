# COVERAGE EXCLUSIONS
# An exclusion matches by source line, so it also leaves out the other arm of an else-if on
# that line, which the runs do reach.

[[coverage.exclude]]
module = "colcal_axi"
text = ["default: begin"]
reason = "the state register holds one of the five named codes from reset on, because every transition loads a named state"

[[coverage.exclude]]
module = "colcal_axi"
text = ["end else if (!br_ack) begin"]
reason = "br_ack falls one core cycle after br_req, and the slave reaches DECODE no sooner than two axi cycles after it lowers br_req or leaves reset, so br_ack is always low in DECODE"

[[coverage.exclude]]
module = "colcal_fadd"
text = ["end else if (exp_norm > 10'sd127) begin"]
reason = "a sum passes the largest exponent only when both operands lie near it, and the only operand that can get there (a product with 1/d when LAMBDA is 0) always meets a stored covariance element below 2^13, which aligns to zero"

[[coverage.exclude]]
module = "colcal_frecip"
text = ["end else if (underflow4_q) begin"]
reason = "d = lambda + s stays below 2^15, since LAMBDA is below 2, every stored covariance element is below 2^13 and |u1| is below 1, so the exponent of 1/d never falls below -29"

[[coverage.exclude]]
module = "colcal_fromint"
text = ["end else if (exponent > 11'sd127) begin"]
reason = "the exponent is at most WIDTH - 15 - POINT, which is 2 for the widest instance, so no instance can saturate"
