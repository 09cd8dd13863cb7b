# a core narrower than the frozen outline
export CORE_WIDTH = 116.640
