[[coverage.exclude]]
module = "otc_apb_frontend"
text = ["default: begin"]
reason = "the state register holds only its three named codes, and the default returns an unused fourth code to idle"

[[coverage.exclude]]
module = "otc_inval_engine"
text = ["default: begin"]
reason = "the state register holds only its six named codes, and the default returns the two unused codes to idle"

[[coverage.exclude]]
module = "otc_mbist"
text = ["default: begin"]
reason = "the state register holds only its nine named codes, and the default returns the seven unused codes to idle"

[[coverage.exclude]]
module = "otc_power_seq"
text = ["default: begin"]
reason = "the state register holds only its fifteen named codes, and the default returns the one unused code to the quiet state"

[[coverage.exclude]]
module = "otc_miss_queue"
text = ["end else if (offer_grant) begin"]
reason = "the offer register loads on every grant, so the branch above it takes each grant and this one is never reached"

[[coverage.exclude]]
module = "otc_regbank"
text = ["end else if (parity_saturate) begin"]
reason = "the parity count saturates only after 2^32 - 1 words with bad parity, which no run of the bench can reach"
