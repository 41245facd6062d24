# FLOW SETTINGS OF THE ROUTER
# Settings that take the router's own options, included by flow/common.mk after the
# design's settings. The tree builder bounds skew with -max_skew.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_SKEW_LIMIT)
