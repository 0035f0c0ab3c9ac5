#pragma once
#include <complex>
#include <vector>

namespace jc {

// In-place radix-2 inverse DFT without scaling, for a fixed power-of-two size.
class InverseFft {
public:
    explicit InverseFft(int size);
    void run(std::vector<std::complex<double>>& data) const;
    int size() const { return size_; }

private:
    int size_;
    std::vector<int> reversed_;
    std::vector<std::complex<double>> twiddle_;
};

}
