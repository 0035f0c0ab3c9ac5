#include "signal/traffic.h"
#include "tb_bench.h"

namespace tb {

jc::link::Window ofdm_window(uint64_t seed, double gain_db, double phase_deg, double delay)
{
    jc::WindowSource source(seed);
    jc::Window samples;
    source.make(jc::full_load(), jc::Response{gain_db, phase_deg, delay}, jc::Response(), samples);
    jc::link::Window window;
    for (int n = 0; n < jc::link::window_pairs; ++n)
        window[size_t(n)] = jc::link::pack_pair({samples.x_re[n], samples.x_im[n], samples.y_re[n], samples.y_im[n]});
    return window;
}

}
