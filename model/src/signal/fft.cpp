#include "signal/fft.h"

#include <cmath>
#include <utility>

namespace jc {

InverseFft::InverseFft(int size) : size_(size), reversed_(size), twiddle_(size / 2)
{
    int bits = 0;
    while ((1 << bits) < size)
        bits++;
    for (int i = 0; i < size; i++) {
        int r = 0;
        for (int b = 0; b < bits; b++)
            if (i & (1 << b))
                r |= 1 << (bits - 1 - b);
        reversed_[i] = r;
    }
    for (int i = 0; i < size / 2; i++)
        twiddle_[i] = std::polar(1.0, 2.0 * M_PI * i / size);
}

void InverseFft::run(std::vector<std::complex<double>>& data) const
{
    for (int i = 0; i < size_; i++)
        if (i < reversed_[i])
            std::swap(data[i], data[reversed_[i]]);

    double* values = reinterpret_cast<double*>(data.data());
    for (int half = 1; half < size_; half *= 2) {
        const int stride = size_ / (2 * half);
        for (int k = 0; k < half; k++) {
            const double wr = twiddle_[k * stride].real(), wi = twiddle_[k * stride].imag();
            for (int start = k; start < size_; start += 2 * half) {
                double* a = values + 2 * start;
                double* b = values + 2 * (start + half);
                const double tr = b[0] * wr - b[1] * wi;
                const double ti = b[0] * wi + b[1] * wr;
                b[0] = a[0] - tr;
                b[1] = a[1] - ti;
                a[0] += tr;
                a[1] += ti;
            }
        }
    }
}

}
